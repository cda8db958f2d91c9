# ----------------------------------------------------------------------------
# Makefile  ds_mapper synthesis, layout and sign-off views
# ----------------------------------------------------------------------------
include tools/tools.mk

BUILD_DIR  ?= build
RTL_LIST   ?= rtl/files.f
THREADS    ?= 8
SDC_FUNC   := constraints/ds_mapper_func.sdc
SDC_SHIFT  := constraints/ds_mapper_shift.sdc
SDC_SYNTH  := constraints/ds_mapper_synth.sdc
SYNTH_SETTINGS := flow/synthesis.tcl
NETLIST    := $(BUILD_DIR)/synth/ds_mapper.v
FLOW_BASE  := flow/config.tcl flow/load.tcl

# Routed layout that the picture, clock report and hand-off views are made
# from
LAYOUT_DIR ?= $(BUILD_DIR)
LAYOUT_DB  := $(LAYOUT_DIR)/final/ds_mapper.odb

RTL_FILES   = $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST) 2>/dev/null)

# The installation's flow platforms and process kits, where the environment
# does not name them (a CI job started with a bare environment)
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk

export BUILD_DIR NETLIST FLOW_HOME PDK_ROOT
export SDC_FILE := $(SDC_FUNC)

.PHONY: all synth floorplan scan_swap pdn spare_place global_place scan_stitch place \
        cts shift_hold route eco final layout-picture clock-report test-clock-report \
        check-stages check-floorplan check-floorplan-placed test-floorplan-check count ci-flow \
        equiv test-equiv-check clean FORCE

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stage's stamp holds the hashes of its inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date alone.
refresh = mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && \
          { cmp -s $(1).new $(1) && rm $(1).new || mv $(1).new $(1); }

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SDC_SYNTH) $(SYNTH_SETTINGS) tools/synth.tcl tools/tools.mk \
               tools/expand_views.py $(wildcard tools/views/*)

$(BUILD_DIR)/synth/inputs.sha256: FORCE
	@$(call refresh,$@,$(SYNTH_INPUTS))

$(NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	@echo "== synth"
	@$(call synthesize,$(RTL_LIST),$(SDC_SYNTH),$(BUILD_DIR)/synth,$(SYNTH_SETTINGS)) > $(BUILD_DIR)/synth/synth.log 2>&1 || \
	    { tail -20 $(BUILD_DIR)/synth/synth.log; exit 1; }
	@! grep -E '$(synth_log_faults)' $(BUILD_DIR)/synth/synth.log $$(ls $(BUILD_DIR)/synth/ungated.log 2>/dev/null)

synth: $(NETLIST)

# The scheduler alone at the clk_div4 period, for the cells and area that a
# change of it adds
UNIT_DIR := $(BUILD_DIR)/unit_scheduler

unit-scheduler:
	@mkdir -p $(UNIT_DIR)
	@printf '%s\n' rtl/scheduler_context.sv rtl/scheduler.sv > $(UNIT_DIR)/files.f
	@$(call synthesize_unit,$(UNIT_DIR)/files.f,scheduler,3764.7,$(UNIT_DIR)) > $(UNIT_DIR)/synth.log 2>&1 || \
	    { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(UNIT_DIR)/results.rpt

.PHONY: unit-scheduler

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call stage,NAME,INPUTS)
define stage
$(BUILD_DIR)/$(1)/inputs.sha256: $(2) FORCE
	@$$(call refresh,$$@,$(2))

$(BUILD_DIR)/$(1)/ds_mapper.odb: $(BUILD_DIR)/$(1)/inputs.sha256
	@echo "== $(1)"
	@$$(call layout,flow/$(1).tcl) > $(BUILD_DIR)/$(1)/$(1).log 2>&1 || \
	    { tail -20 $(BUILD_DIR)/$(1)/$(1).log; exit 1; }
	$$(STAGE_CHECK_$(1))

$(1): $(BUILD_DIR)/$(1)/ds_mapper.odb
endef

STAGE_DB = $(BUILD_DIR)/$(1)/ds_mapper.odb

$(eval $(call stage,floorplan,$(NETLIST) flow/floorplan.tcl flow/pins_release_2_1.tsv $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,scan_swap,$(call STAGE_DB,floorplan) flow/scan_swap.tcl $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,pdn,$(call STAGE_DB,scan_swap) flow/pdn.tcl $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,spare_place,$(call STAGE_DB,pdn) flow/spare_place.tcl flow/spare_sites.tsv $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,global_place,$(call STAGE_DB,spare_place) flow/global_place.tcl $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,scan_stitch,$(call STAGE_DB,global_place) flow/scan_stitch.tcl $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,detail_place,$(call STAGE_DB,scan_stitch) flow/detail_place.tcl $(FLOW_BASE) $(SDC_FUNC)))

place: detail_place check-floorplan-placed count

$(eval $(call stage,cts,$(call STAGE_DB,detail_place) flow/cts.tcl $(FLOW_BASE) $(SDC_FUNC)))

# Hold in scan shift is repaired with the shift constraints, which the stages
# before it must not inherit.
$(eval $(call stage,shift_hold,$(call STAGE_DB,cts) flow/shift_hold.tcl $(FLOW_BASE) $(SDC_SHIFT)))
$(call STAGE_DB,shift_hold): private SDC_FILE := $(SDC_SHIFT)

# The router writes no congestion report when nothing overflows, so the
# stage's count of zero must agree with the router's own table.
STAGE_CHECK_route = @( $(call route_overflow_agrees,$(BUILD_DIR)/route/route.log) ) || \
                    { rm -f $(call STAGE_DB,route); exit 1; }

$(eval $(call stage,route,$(call STAGE_DB,shift_hold) flow/route.tcl $(FLOW_BASE) $(SDC_FUNC)))

# A round of fixes on the routed layout, in scan shift: with extracted wires
# a few scan inputs miss hold that the estimate at shift_hold passed.
$(eval $(call stage,eco,$(call STAGE_DB,route) flow/eco.tcl $(FLOW_BASE) $(SDC_SHIFT)))
$(call STAGE_DB,eco): private SDC_FILE := $(SDC_SHIFT)

$(eval $(call stage,final,$(call STAGE_DB,eco) flow/final.tcl scripts/def_to_gds.py $(FLOW_BASE) $(SDC_FUNC)))

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# A change list applied to the final layout in the metal layers alone, into a
# folder of its own. The base layout must hash as recorded in METAL_BASE_HASH.
METAL_CHANGES   ?= eco/rehearsal.changes
METAL_BASE_HASH ?= eco/base_layout.sha256
METAL_DIR       := $(BUILD_DIR)/metal_change
METAL_DB        := $(METAL_DIR)/ds_mapper.odb
METAL_INPUTS     = $(call STAGE_DB,final) $(BUILD_DIR)/final/ds_mapper.def $(METAL_CHANGES) $(METAL_BASE_HASH) \
                   flow/metal_change.tcl scripts/def_to_gds.py $(FLOW_BASE) $(SDC_FUNC)

# $(call metal_change,OUT_DIR,HASH_FILE[,SETTINGS]): runs the stage, log in OUT_DIR
metal_change = mkdir -p $(1) && $(3) METAL_CHANGES=$(METAL_CHANGES) METAL_BASE_HASH=$(2) METAL_CHANGE_DIR=$(1) \
               $(call layout,flow/metal_change.tcl) > $(1)/metal_change.log 2>&1

.PHONY: metal-change test-metal-change

$(METAL_DIR)/inputs.sha256: FORCE
	@$(call refresh,$@,$(METAL_INPUTS))

$(METAL_DB): $(METAL_DIR)/inputs.sha256
	@echo "== metal_change"
	@$(call metal_change,$(METAL_DIR),$(METAL_BASE_HASH)) || \
	    { grep '^metal_change: FAIL' $(METAL_DIR)/metal_change.log || tail -20 $(METAL_DIR)/metal_change.log; exit 1; }
	@grep -E '^metal_change: ' $(METAL_DIR)/metal_change.log

metal-change: $(METAL_DB)

# Each case must stop the stage for its own fault: a recorded hash of other
# content stops it before any change (R11-3), and the layout tool's hold
# repair left on adds cells, which the cell comparison must name (R11-6).
METAL_TEST_DIR  := $(BUILD_DIR)/metal_change_tests
METAL_TEST_HOLD := 20

test-metal-change: $(call STAGE_DB,final)
	@rm -rf $(METAL_TEST_DIR) && mkdir -p $(METAL_TEST_DIR)/hash $(METAL_TEST_DIR)/hold
	@sha256sum $(METAL_CHANGES) | sed 's:  .*:  $(BUILD_DIR)/final/ds_mapper.def:' > $(METAL_TEST_DIR)/base_layout.sha256
	@if $(call metal_change,$(METAL_TEST_DIR)/hash,$(METAL_TEST_DIR)/base_layout.sha256); then \
	    echo "FAIL test-metal-change: the stage passed a wrong base hash"; exit 1; fi
	@grep -E '^metal_change: FAIL .* has sha256 [0-9a-f]+, the release recorded .*nothing was changed$$' \
	        $(METAL_TEST_DIR)/hash/metal_change.log || \
	    { echo "FAIL test-metal-change: no hash failure reported"; tail -5 $(METAL_TEST_DIR)/hash/metal_change.log; exit 1; }
	@! grep -E '^metal_change: [0-9]+ changes from' $(METAL_TEST_DIR)/hash/metal_change.log || \
	    { echo "FAIL test-metal-change: changes were made after a wrong base hash"; exit 1; }
	@! ls $(METAL_TEST_DIR)/hash/ds_mapper.* 2>/dev/null || \
	    { echo "FAIL test-metal-change: views were written after a wrong base hash"; exit 1; }
	@echo "PASS test-metal-change: a wrong base hash stopped the stage before any change"
	@if $(call metal_change,$(METAL_TEST_DIR)/hold,$(METAL_BASE_HASH),METAL_CHANGE_HOLD_REPAIR=$(METAL_TEST_HOLD)); then \
	    echo "FAIL test-metal-change: the stage passed with hold repair on"; exit 1; fi
	@grep -E '^metal_change: FAIL [0-9]+ cell differences from the base \([1-9][0-9]* added, .*first: .* added \(' \
	        $(METAL_TEST_DIR)/hold/metal_change.log || \
	    { echo "FAIL test-metal-change: no added cell reported"; tail -5 $(METAL_TEST_DIR)/hold/metal_change.log; exit 1; }
	@test ! -e $(METAL_TEST_DIR)/hold/ds_mapper.odb || \
	    { echo "FAIL test-metal-change: a database was written with added cells"; exit 1; }
	@echo "PASS test-metal-change: the cells that hold repair added stopped the stage"

# ----------------------------------------------------------------------------
# Metal rehearsal
# ----------------------------------------------------------------------------
# The rehearsal's RTL, bench and model are a patch on a copy of rtl/, tb/ and
# design.json, whose paths are then pointed at the copy. Its synthesis is the
# netlist that the rehearsal's sign-off compares the changed layout with.
REHEARSAL_DIR     := $(BUILD_DIR)/rehearsal
REHEARSAL_SRC     := $(REHEARSAL_DIR)/src
REHEARSAL_PATCH   := eco/rehearsal.patch
REHEARSAL_NETLIST := $(REHEARSAL_DIR)/synth/ds_mapper.v
REHEARSAL_CHECKS  := rtl,equiv,structure,bench,gatesim,frozen,timing
REHEARSAL_LOG     := $(BUILD_DIR)/logs/rehearsal_signoff.log
REHEARSAL_SOURCES  = design.json $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/models/*)

.PHONY: rehearsal rehearsal-src rehearsal-synth rehearsal-signoff rehearsal-clocks

$(REHEARSAL_DIR)/sources.sha256: FORCE
	@$(call refresh,$@,$(REHEARSAL_SOURCES) $(REHEARSAL_PATCH))

$(REHEARSAL_SRC)/design.json: $(REHEARSAL_DIR)/sources.sha256
	@rm -rf $(REHEARSAL_SRC) && mkdir -p $(REHEARSAL_SRC)
	@cp -r rtl tb design.json $(REHEARSAL_SRC)/
	@patch -d $(REHEARSAL_SRC) -p1 --no-backup-if-mismatch -r - < $(REHEARSAL_PATCH) > $(REHEARSAL_DIR)/patch.log 2>&1 || \
	    { cat $(REHEARSAL_DIR)/patch.log; rm -f $@; echo "FAIL rehearsal: $(REHEARSAL_PATCH) does not apply"; exit 1; }
	@sed -i -e 's:^\(-f \)\{0,1\}\(rtl\|tb\)/:\1$(REHEARSAL_SRC)/\2/:' \
	    $(REHEARSAL_SRC)/rtl/files.f $(REHEARSAL_SRC)/tb/bench.f $(REHEARSAL_SRC)/tb/models/models.f
	@sed -i -e 's:"\(rtl\|tb\)/:"$(REHEARSAL_SRC)/\1/:' $(REHEARSAL_SRC)/design.json
	@! grep -hE '^(-f )?(rtl|tb)/|"(rtl|tb)/' $(REHEARSAL_SRC)/design.json $(REHEARSAL_SRC)/rtl/files.f $(REHEARSAL_SRC)/tb/*.f \
	        $(REHEARSAL_SRC)/tb/models/models.f || { rm -f $@; echo "FAIL rehearsal: paths left outside the copy"; exit 1; }
	@echo "== rehearsal sources in $(REHEARSAL_SRC)"

rehearsal-src: $(REHEARSAL_SRC)/design.json

$(REHEARSAL_NETLIST): $(REHEARSAL_SRC)/design.json $(SDC_SYNTH) $(SYNTH_SETTINGS) tools/synth.tcl tools/tools.mk
	@echo "== rehearsal synth"
	@mkdir -p $(REHEARSAL_DIR)/synth
	@$(call synthesize,$(REHEARSAL_SRC)/rtl/files.f,$(SDC_SYNTH),$(REHEARSAL_DIR)/synth,$(SYNTH_SETTINGS)) \
	        > $(REHEARSAL_DIR)/synth/synth.log 2>&1 || \
	    { tail -20 $(REHEARSAL_DIR)/synth/synth.log; rm -f $@; exit 1; }
	@! grep -E '$(synth_log_faults)' $(REHEARSAL_DIR)/synth/synth.log || { rm -f $@; exit 1; }

rehearsal-synth: $(REHEARSAL_NETLIST)

# The sign-off checks that a metal-only change must pass. With --only the
# verdict is SIGNOFF PARTIAL, which counts only with a zero exit, no failed
# check in the run and a PASS line for each check that the run must hold.
REHEARSAL_PASSES := rtl equiv structure bench gatesim frozen parasitics electrical slack corners constrained clocks sdc exceptions
rehearsal-signoff: $(METAL_DB) $(REHEARSAL_NETLIST)
	@mkdir -p $(dir $(REHEARSAL_LOG))
	@signoff run signoff/rehearsal.toml --only $(REHEARSAL_CHECKS) --out $(BUILD_DIR)/signoff/rehearsal -j $(THREADS) \
	    > $(REHEARSAL_LOG) 2>&1; status=$$?; \
	    verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(REHEARSAL_LOG) | tail -1); \
	    grep -E '^(PASS|FAIL|N/A|note:)' $(REHEARSAL_LOG); echo "$${verdict:-no verdict line (exit $$status)}"; \
	    case "$$verdict" in "SIGNOFF PARTIAL "*) ;; *) exit 1 ;; esac; \
	    [ $$status -eq 0 ] && ! grep -qE '^FAIL' $(REHEARSAL_LOG) || exit 1; \
	    for check in $(REHEARSAL_PASSES); do \
	        grep -qE "^PASS +$$check " $(REHEARSAL_LOG) || { echo "FAIL rehearsal: no PASS line for $$check"; exit 1; }; \
	    done

# The clock report of the changed layout, in a folder beside it
rehearsal-clocks: $(METAL_DB)
	@$(MAKE) --no-print-directory clock-report LAYOUT_DIR=$(BUILD_DIR) CLOCK_STAGE=metal_change \
	    CLOCK_DIR=$(METAL_DIR)/clock_report THREADS=$(THREADS)

rehearsal: metal-change rehearsal-synth rehearsal-signoff rehearsal-clocks

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
LAYOUT_PICTURE ?= doc/layout.png

layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_DB) scripts/layout_picture.tcl
	@echo "== layout picture"
	@LAYOUT_DEF=$(LAYOUT_DIR)/final/ds_mapper.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/final/picture.log 2>&1 || \
	    { tail -20 $(LAYOUT_DIR)/final/picture.log; exit 1; }
	@test -s $@ || { echo "FAIL layout-picture: no $@ written"; exit 1; }

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------
# One session a mode and corner writes its figures, and the tables are drawn
# from all six. A session that fails leaves no figures, which fails the tables.
# CLOCK_DIR may point away from the layout's folder, which is then only read.
CLOCK_CORNERS  := SS TT FF
# The stage whose database is read; cts reads the placed tree with estimated
# wires, final the routed layout with extracted ones.
CLOCK_STAGE    ?= final
CLOCK_MODES    := func shift
CLOCK_DIR      ?= $(LAYOUT_DIR)/final/clock_report
CLOCK_LOG      := $(CLOCK_DIR)/tables.log
CLOCK_TEST_DIR := $(CLOCK_DIR)/broken
CLOCK_TEST_LOG := $(CLOCK_TEST_DIR)/tables.log
CLOCK_SDC_func  := $(SDC_FUNC)
CLOCK_SDC_shift := $(SDC_SHIFT)

.PHONY: clock-figures
clock-figures: $(LAYOUT_DB)
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(mode)_$(corner).txt))
	@$(foreach mode,$(CLOCK_MODES),for corner in $(CLOCK_CORNERS); do \
	    BUILD_DIR=$(LAYOUT_DIR) SDC_FILE=$(CLOCK_SDC_$(mode)) CLOCK_MODE=$(mode) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner \
	        CLOCK_FIGURES=$(CLOCK_DIR)/$(mode)_$$corner.txt CLOCK_SPEF=$(CLOCK_DIR)/$$corner.spef \
	        $(call layout,scripts/clock_report.tcl) > $(CLOCK_DIR)/$(mode)_$$corner.log 2>&1 || \
	        { tail -20 $(CLOCK_DIR)/$(mode)_$$corner.log; echo "FAIL clock-report: no $(mode) figures at $$corner"; exit 1; }; \
	done;)

clock-report: clock-figures
	@tclsh scripts/clock_tables.tcl $(CLOCK_DIR) > $(CLOCK_LOG) 2>&1; \
	    status=$$?; cat $(CLOCK_LOG); exit $$status

# Each case must fail the tables, and for its own fault: a skew limit of 1 ps,
# a clock slew limit of 1 ps, a memory clocked 100 ps away from the registers
# of another clock at its pins, a shift skew limit of 1 ps on scan_clk alone,
# and a register without a shift arrival.
test-clock-report: clock-figures
	@mkdir -p $(CLOCK_TEST_DIR)
	@if SKEW_LIMIT=1 tclsh scripts/clock_tables.tcl $(CLOCK_DIR) > $(CLOCK_TEST_LOG) 2>&1; then \
	    echo "FAIL test-clock-report: the report passed a skew limit of 1 ps"; exit 1; fi
	@grep -q '^FAIL clk_core skew .* over 1 ps' $(CLOCK_TEST_LOG) || \
	    { echo "FAIL test-clock-report: no skew failure reported"; tail -5 $(CLOCK_TEST_LOG); exit 1; }
	@echo "PASS test-clock-report: a skew limit of 1 ps failed the report"
	@if CLOCK_SLEW_LIMIT=1 tclsh scripts/clock_tables.tcl $(CLOCK_DIR) > $(CLOCK_TEST_LOG) 2>&1; then \
	    echo "FAIL test-clock-report: the report passed a clock slew limit of 1 ps"; exit 1; fi
	@grep -q '^FAIL clk_core clock slew .* over 1 ps (TT)' $(CLOCK_TEST_LOG) || \
	    { echo "FAIL test-clock-report: no clock slew failure reported"; tail -5 $(CLOCK_TEST_LOG); exit 1; }
	@echo "PASS test-clock-report: a clock slew limit of 1 ps failed the report"
	@rm -rf $(CLOCK_TEST_DIR)/memory_moved
	@memory=$$(tclsh tests/cases/clock_memory_moved.tcl $(CLOCK_DIR) $(CLOCK_TEST_DIR)/memory_moved) || \
	    { echo "FAIL test-clock-report: $$memory"; exit 1; }; \
	    if tclsh scripts/clock_tables.tcl $(CLOCK_TEST_DIR)/memory_moved > $(CLOCK_TEST_LOG) 2>&1; then \
	        echo "FAIL test-clock-report: the report passed $$memory clocked 100 ps off"; exit 1; fi; \
	    grep -F "$$memory differs by" $(CLOCK_TEST_LOG) | \
	        grep -qE '^FAIL memory pins (clk_div2 -> clk_core .* write data|clk_core .* read data -> clk_div2): .* over 80 ps \(SS\)$$' || \
	        { echo "FAIL test-clock-report: no crossing failure at $$memory"; tail -5 $(CLOCK_TEST_LOG); exit 1; }; \
	    echo "PASS test-clock-report: $$memory clocked 100 ps off failed its crossings with clk_div2"
	@if SHIFT_SKEW_LIMIT=1 tclsh scripts/clock_tables.tcl $(CLOCK_DIR) > $(CLOCK_TEST_LOG) 2>&1; then \
	    echo "FAIL test-clock-report: the report passed a shift skew limit of 1 ps"; exit 1; fi
	@for corner in $(CLOCK_CORNERS); do \
	    grep -q "^FAIL scan_clk skew .* over 1 ps (shift, $$corner)" $(CLOCK_TEST_LOG) || \
	        { echo "FAIL test-clock-report: no scan_clk skew failure at $$corner"; tail -5 $(CLOCK_TEST_LOG); exit 1; }; \
	done
	@! grep '^FAIL clk_[a-z0-9]* skew' $(CLOCK_TEST_LOG) || \
	    { echo "FAIL test-clock-report: the shift limit failed a functional clock"; exit 1; }
	@echo "PASS test-clock-report: a shift skew limit of 1 ps failed the shift table"
	@rm -rf $(CLOCK_TEST_DIR)/arrival_dropped
	@register=$$(tclsh tests/cases/clock_arrival_dropped.tcl $(CLOCK_DIR) $(CLOCK_TEST_DIR)/arrival_dropped) || \
	    { echo "FAIL test-clock-report: $$register"; exit 1; }; \
	    if tclsh scripts/clock_tables.tcl $(CLOCK_TEST_DIR)/arrival_dropped > $(CLOCK_TEST_LOG) 2>&1; then \
	        echo "FAIL test-clock-report: the report passed without the shift arrival of $$register"; exit 1; fi; \
	    grep -qE '^FAIL 1 of [0-9]+ registers have no clock arrival \(shift, SS\)$$' $(CLOCK_TEST_LOG) || \
	        { echo "FAIL test-clock-report: no missing arrival reported"; tail -5 $(CLOCK_TEST_LOG); exit 1; }; \
	    echo "PASS test-clock-report: $$register without a shift arrival failed the count"

# ----------------------------------------------------------------------------
# Clock-gating checks
# ----------------------------------------------------------------------------
# Setup and hold at the enable pins of the inferred gates, one session a
# corner in function, as the clock report times. A session that fails leaves
# no figures, which fails the tables.
GATING_CORNERS    := SS TT FF
GATING_REPORT_DIR ?= $(LAYOUT_DIR)/final/gating_report
GATING_REPORT_BAD := $(GATING_REPORT_DIR)/bad

.PHONY: gating-figures gating-report test-gating-report

gating-figures: $(LAYOUT_DB)
	@mkdir -p $(GATING_REPORT_DIR)
	@rm -f $(foreach corner,$(GATING_CORNERS),$(GATING_REPORT_DIR)/func_$(corner).txt)
	@for corner in $(GATING_CORNERS); do \
	    BUILD_DIR=$(LAYOUT_DIR) SDC_FILE=$(SDC_FUNC) GATING_CORNER=$$corner \
	        GATING_FIGURES=$(GATING_REPORT_DIR)/func_$$corner.txt GATING_SPEF=$(GATING_REPORT_DIR)/$$corner.spef \
	        $(call layout,scripts/gating_report.tcl) > $(GATING_REPORT_DIR)/func_$$corner.log 2>&1 || \
	        { tail -20 $(GATING_REPORT_DIR)/func_$$corner.log; echo "FAIL gating-report: no figures at $$corner"; exit 1; }; \
	done

gating-report: gating-figures
	@tclsh scripts/gating_tables.tcl $(GATING_REPORT_DIR) > $(GATING_REPORT_DIR)/tables.log 2>&1; \
	    status=$$?; cat $(GATING_REPORT_DIR)/tables.log; exit $$status

# Each case must fail the tables, and for its own fault: a margin of 1000 ps
# at every corner, one gate without its hold check at SS, and no figures at FF.
test-gating-report: gating-figures
	@rm -rf $(GATING_REPORT_BAD) && mkdir -p $(GATING_REPORT_BAD)
	@if GATING_MARGIN=1000 tclsh scripts/gating_tables.tcl $(GATING_REPORT_DIR) > $(GATING_REPORT_BAD)/margin.log 2>&1; then \
	    echo "FAIL test-gating-report: the report passed a margin of 1000 ps"; exit 1; fi
	@for corner in $(GATING_CORNERS); do \
	    grep -E "^FAIL setup slack .* below the margin of 1000 ps \($$corner\)$$" $(GATING_REPORT_BAD)/margin.log || \
	        { echo "FAIL test-gating-report: no setup failure at $$corner"; tail -5 $(GATING_REPORT_BAD)/margin.log; exit 1; }; \
	done
	@gate=$$(tclsh tests/cases/gating_check_dropped.tcl $(GATING_REPORT_DIR) $(GATING_REPORT_BAD)/dropped) || \
	    { echo "FAIL test-gating-report: $$gate"; exit 1; }; \
	    if tclsh scripts/gating_tables.tcl $(GATING_REPORT_BAD)/dropped > $(GATING_REPORT_BAD)/dropped.log 2>&1; then \
	        echo "FAIL test-gating-report: the report passed $$gate without a hold check"; exit 1; fi; \
	    grep -E '^FAIL 1 of [0-9]+ inferred gates have no hold check \(SS\)$$' $(GATING_REPORT_BAD)/dropped.log || \
	        { echo "FAIL test-gating-report: no missing check reported"; tail -5 $(GATING_REPORT_BAD)/dropped.log; exit 1; }
	@mkdir -p $(GATING_REPORT_BAD)/corner && cp $(GATING_REPORT_DIR)/func_SS.txt $(GATING_REPORT_DIR)/func_TT.txt $(GATING_REPORT_BAD)/corner
	@if tclsh scripts/gating_tables.tcl $(GATING_REPORT_BAD)/corner > $(GATING_REPORT_BAD)/corner.log 2>&1; then \
	    echo "FAIL test-gating-report: the report passed without FF figures"; exit 1; fi
	@grep -E '^FAIL no gating figures for FF' $(GATING_REPORT_BAD)/corner.log || \
	    { echo "FAIL test-gating-report: no missing corner reported"; tail -5 $(GATING_REPORT_BAD)/corner.log; exit 1; }
	@echo "PASS test-gating-report: a margin of 1000 ps, a gate without its hold check and a missing corner each failed"

# ----------------------------------------------------------------------------
# Clock gating table
# ----------------------------------------------------------------------------
# Register record of synthesis against the power table of a sign-off run
# (power/instances.tsv of its folder, whose report.json must name the netlist
# beside the record). Release 2.0's side comes from GATING_BASE, or from its
# own record and table when BASE_REGISTERS and BASE_POWER_TABLE name them.
.PHONY: gating-table test-gating-table gating-base-figures

POWER_TABLE      ?= $(BUILD_DIR)/signoff/ds_mapper/power/instances.tsv
GATING_REGISTERS ?= $(BUILD_DIR)/synth/registers.txt
GATING_BASE      := tests/gating/release_2_0.tsv
GATING_DIR       := $(BUILD_DIR)/gating
GATING_BAD       := $(GATING_DIR)/bad
BASE_REGISTERS   ?=
BASE_POWER_TABLE ?=

gating_base = $(if $(BASE_POWER_TABLE)$(BASE_REGISTERS),--base-registers "$(BASE_REGISTERS)" --base-power "$(BASE_POWER_TABLE)",--base $(GATING_BASE))

gating-table:
	@mkdir -p $(GATING_DIR)
	@python3 scripts/gating_table.py --registers $(GATING_REGISTERS) --power "$(POWER_TABLE)" $(gating_base) \
	    > $(GATING_DIR)/table.log 2>&1; status=$$?; cat $(GATING_DIR)/table.log; exit $$status

# Release 2.0's record comes from a synthesis of its netlist (commit 919e70b,
# its script and functional constraints) that writes the register record as
# well, and its power table from the power check alone on its layout.
gating-base-figures:
	@python3 scripts/gating_table.py --registers "$(BASE_REGISTERS)" --power "$(BASE_POWER_TABLE)" --write-base $(GATING_BASE) \
	    --source "register record: synthesis at commit 919e70b with that commit's script and functional" \
	    --source "constraints, the register record written after the netlist" \
	    --source "power table: the sign-off power check alone (--only power) on release 2.0's routed" \
	    --source "layout, the final DEF of run r48" \
	    --source "command: make gating-base-figures" \
	    --source "  BASE_REGISTERS=$(BASE_REGISTERS)" \
	    --source "  BASE_POWER_TABLE=$(BASE_POWER_TABLE)"
	@cat $(GATING_BASE)

# Each bad copy must fail the table, and for its own fault: a power table
# without one gated register, a power table line with a word for a figure, a
# record line cut short, a memory line given twice (the class totals then
# differ from the table's sum), no power table at all, and a record beside
# another netlist than the power run read.
# The queue entries' saving: their flip-flops and the share of their clock
# leaves, against release 2.0's figures (tests/gating/entries_release_2_0.txt,
# made by entry-power-base from release 2.0's final netlist and power table).
# Specification, section 2.4: at least 1.3 mW.
ENTRY_NETLIST ?= $(BUILD_DIR)/final/ds_mapper.v
ENTRY_BASE    := tests/gating/entries_release_2_0.txt
ENTRY_LIMIT   ?= 1.3
.PHONY: entry-power test-entry-power entry-power-base

entry-power:
	@python3 scripts/entry_power.py --netlist $(ENTRY_NETLIST) --power "$(POWER_TABLE)" --base $(ENTRY_BASE) --limit $(ENTRY_LIMIT)

# A limit above the saving must fail the check.
test-entry-power:
	@if python3 scripts/entry_power.py --netlist $(ENTRY_NETLIST) --power "$(POWER_TABLE)" --base $(ENTRY_BASE) \
	        --limit 5 > $(BUILD_DIR)/entry_power_bad.log 2>&1; then \
	    echo "FAIL test-entry-power: a limit of 5 mW passed"; exit 1; fi
	@grep -q '^FAIL entry power: the entries save .* under 5.000 mW' $(BUILD_DIR)/entry_power_bad.log || \
	    { echo "FAIL test-entry-power: no saving failure reported"; tail -3 $(BUILD_DIR)/entry_power_bad.log; exit 1; }
	@echo "PASS test-entry-power: a limit of 5 mW failed the entries' saving"

entry-power-base:
	@python3 scripts/entry_power.py --netlist "$(BASE_NETLIST)" --power "$(BASE_POWER_TABLE)" --base $(ENTRY_BASE) \
	    --write-base --source "release 2.0: final netlist of run r48's layout (final DEF e7965dac...) and the sign-off power check alone on it"

# $(call gating_bad,CASE,REGISTERS,POWER_TABLE,MESSAGE)
define gating_bad
	@if python3 scripts/gating_table.py --registers $(2) --power $(3) --base $(GATING_BASE) \
	        > $(GATING_BAD)/$(1).log 2>&1; then \
	    echo "FAIL test-gating-table: the table passed $(1)"; exit 1; fi
	@grep -E '^FAIL gating table: $(4)' $(GATING_BAD)/$(1).log || \
	    { echo "FAIL test-gating-table: no report of $(1)"; tail -3 $(GATING_BAD)/$(1).log; exit 1; }
endef

test-gating-table:
	@rm -rf $(GATING_BAD) && mkdir -p $(GATING_BAD)/record $(GATING_BAD)/run/power
	@test -s "$(POWER_TABLE)" && test -s $(dir $(POWER_TABLE))../report.json && test -s $(GATING_REGISTERS) || \
	    { echo "FAIL test-gating-table: no power table, report.json or register record to copy"; exit 1; }
	@cp $(dir $(POWER_TABLE))../report.json $(GATING_BAD)/run
	@cp $(dir $(GATING_REGISTERS))ds_mapper.v $(GATING_BAD)/record
	@register=$$(awk -F'\t' '$$6 ~ /clock gate clockgate/ { print $$3; exit }' $(GATING_REGISTERS)); \
	    test -n "$$register" || { echo "FAIL test-gating-table: no gated register in $(GATING_REGISTERS)"; exit 1; }; \
	    awk -F'\t' -v name="$$register" '$$1 != name' "$(POWER_TABLE)" > $(GATING_BAD)/run/power/instances.tsv
	$(call gating_bad,cut,$(GATING_REGISTERS),$(GATING_BAD)/run/power/instances.tsv,1 of [0-9]+ registers of .* are not in)
	@awk -F'\t' -v OFS='\t' 'NR == 100 { $$6 = "n/a" } { print }' "$(POWER_TABLE)" > $(GATING_BAD)/run/power/instances.tsv
	$(call gating_bad,word,$(GATING_REGISTERS),$(GATING_BAD)/run/power/instances.tsv,unparsed line 100 of)
	@awk -F'\t' -v OFS='\t' '!/^#/ && !done { NF = 4; done = 1 } { print }' $(GATING_REGISTERS) > $(GATING_BAD)/record/registers.txt
	$(call gating_bad,short,$(GATING_BAD)/record/registers.txt,"$(POWER_TABLE)",unparsed line [0-9]+ of .*/registers.txt)
	@awk -F'\t' '{ print } $$2 ~ /^fakeram/ && !done { print; done = 1 }' "$(POWER_TABLE)" > $(GATING_BAD)/run/power/instances.tsv
	$(call gating_bad,twice,$(GATING_REGISTERS),$(GATING_BAD)/run/power/instances.tsv,class totals .* differ from the sum)
	$(call gating_bad,missing,$(GATING_REGISTERS),$(GATING_BAD)/run/power/none.tsv,no power table at)
	@cp $(GATING_REGISTERS) $(GATING_BAD)/record/registers.txt
	@echo '// changed' >> $(GATING_BAD)/record/ds_mapper.v
	$(call gating_bad,netlist,$(GATING_BAD)/record/registers.txt,"$(POWER_TABLE)",.* is not the netlist of the power run)
	@echo "PASS test-gating-table: a cut power table, a word for a figure, a short record line, a line given twice," \
	    "a missing table and another netlist each failed"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
.PHONY: handoff test-handoff handoff-signoff-figures

# The views may be written outside the layout's folder, which then is only
# read.
HANDOFF_DIR      ?= $(LAYOUT_DIR)/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
HANDOFF_SCRIPTS  := flow/handoff.tcl flow/config.tcl
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HANDOFF_SPEF     := $(HANDOFF_DIR)/ds_mapper.spef
HANDOFF_NETLISTS := $(addprefix $(HANDOFF_DIR)/,ds_mapper.v ds_mapper_pg.v)
HANDOFF_SDCS     := $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_DIR)/ds_mapper_$(session).sdc)
HANDOFF_VIEWS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ds_mapper_$(corner).lib)
HANDOFF_FILES    := $(HANDOFF_DIR)/ds_mapper.gds $(HANDOFF_SPEF) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) \
                    $(HANDOFF_VIEWS) $(HANDOFF_DIR)/east_pins.txt $(HANDOFF_DIR)/ds_mapper.lef
HANDOFF_SLACK    := $(HANDOFF_DIR)/readback_slack.txt

# Sign-off's worst slack of each mode and corner, and how far the read-back
# may lie above it
HANDOFF_SIGNOFF  := tests/cases/handoff_signoff_slack.txt
HANDOFF_MARGIN   := 2.0

export HANDOFF_DIR

handoff: $(HANDOFF_FILES) $(HANDOFF_SLACK)
	@for file in $(HANDOFF_FILES); do \
	    test -s $$file || { echo "FAIL handoff: $$file is missing or empty"; exit 1; }; \
	done
	@HANDOFF_STEP=readback BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/handoff.tcl) > $(HANDOFF_WORK)/readback.log 2>&1; \
	    status=$$?; grep -E '^(abstract|netlists|PASS|FAIL)' $(HANDOFF_WORK)/readback.log || tail -5 $(HANDOFF_WORK)/readback.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS handoff' $(HANDOFF_WORK)/readback.log
	@cat $(HANDOFF_SLACK)
	@$(call slack_met,$(HANDOFF_SLACK))
	@$(call within_signoff,$(HANDOFF_SLACK))

$(HANDOFF_DIR)/ds_mapper.gds: $(LAYOUT_DB)
	@mkdir -p $(@D)
	@cp $(LAYOUT_DIR)/final/ds_mapper.gds $@

$(HANDOFF_DIR)/east_pins.txt: $(LAYOUT_DB)
	@mkdir -p $(@D)
	@cp $(LAYOUT_DIR)/floorplan/east_pins.txt $@

# Both netlists come from one session.
$(HANDOFF_DIR)/ds_mapper_pg.v: $(HANDOFF_DIR)/ds_mapper.v

$(HANDOFF_DIR)/ds_mapper.v: $(LAYOUT_DB) $(HANDOFF_SCRIPTS)
	@echo "== handoff netlists"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_STEP=netlist BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/handoff.tcl) > $(HANDOFF_WORK)/netlist.log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }

# Extracted from the routed DEF in OpenROAD, as sign-off extracts
$(HANDOFF_SPEF): $(LAYOUT_DB) $(HANDOFF_SCRIPTS)
	@echo "== handoff parasitics"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_STEP=extract BUILD_DIR=$(LAYOUT_DIR) openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff.tcl \
	    > $(HANDOFF_WORK)/extract.log 2>&1 || { tail -20 $(HANDOFF_WORK)/extract.log; rm -f $@; exit 1; }

# $(call all_matched,LOG): fails on a constraint that matched nothing
all_matched = ! grep -E '$(timing_log_unmatched)' $(1) || \
              { echo "FAIL handoff: constraints that match nothing, in $(1)"; exit 1; }

# Written by the timer from the project's SDC, which sources a file of the
# sign-off installation. The written file must name no file at all.
names_file = grep -nE '^[[:space:]]*(source|read_[a-z_]+|include)\b|(^|[[:space:]{"])/[A-Za-z]' $(1)

# One session for each mode and corner, with that corner alone loaded
define constraints_session
$(HANDOFF_DIR)/ds_mapper_$(1)_$(2).sdc: constraints/ds_mapper_$(1).sdc $(LAYOUT_DB) $(HANDOFF_SPEF) $(HANDOFF_SCRIPTS)
	@echo "== handoff $(1) constraints at $(2)"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_STEP=constraints MODE=$(1) CORNER=$(2) SDC_FILE=$$< BUILD_DIR=$(LAYOUT_DIR) \
	    $(if $(filter func,$(1)),openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff.tcl,$$(call layout,flow/handoff.tcl)) \
	    > $(HANDOFF_WORK)/constraints_$(1)_$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/constraints_$(1)_$(2).log; exit 1; }
	@$$(call all_matched,$(HANDOFF_WORK)/constraints_$(1)_$(2).log)
	@! $$(call names_file,$$@) || { echo "FAIL handoff: $$@ names a file"; rm -f $$@; exit 1; }
endef

$(foreach session,$(HANDOFF_SESSIONS),$(eval $(call constraints_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

# Each corner's view is written from that corner's functional constraints less
# their set_driving_cell commands, continuation lines included. The chip sets
# its own drivers, and a driving cell at the clock port can be counted into
# every arc of the views.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ds_mapper_func_$(corner)_views.sdc)

$(HANDOFF_WORK)/ds_mapper_func_%_views.sdc: $(HANDOFF_DIR)/ds_mapper_func_%.sdc
	@mkdir -p $(@D)
	@awk '/^[ \t]*set_driving_cell/ { skip = 1 } !skip { print } !/\\$$/ { skip = 0 }' $< > $@
	@! grep -q set_driving_cell $@ || { echo "FAIL handoff: set_driving_cell left in $@"; exit 1; }

$(HANDOFF_DIR)/ds_mapper.lef: $(LAYOUT_DB) $(HANDOFF_SCRIPTS)
	@echo "== handoff abstract"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_STEP=abstract BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/handoff.tcl) > $(HANDOFF_WORK)/abstract.log 2>&1 || \
	    { tail -20 $(HANDOFF_WORK)/abstract.log; exit 1; }

# One session for each corner, which CORNER names
$(HANDOFF_DIR)/ds_mapper_%.lib: $(LAYOUT_DB) $(HANDOFF_WORK)/ds_mapper_func_%_views.sdc $(HANDOFF_SPEF) $(HANDOFF_SCRIPTS)
	@echo "== handoff $* view"
	@mkdir -p $(HANDOFF_WORK)
	@HANDOFF_STEP=timing CORNER=$* SDC_FILE=$(HANDOFF_WORK)/ds_mapper_func_$*_views.sdc BUILD_DIR=$(LAYOUT_DIR) \
	    $(call layout,flow/handoff.tcl) > $(HANDOFF_WORK)/timing_$*.log 2>&1 || { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	@$(call all_matched,$(HANDOFF_WORK)/timing_$*.log)

# ----------------------------------------------------------------------------
# Hand-off timing read-back
# ----------------------------------------------------------------------------
# Each mode and corner is timed in a fresh OpenSTA session from the hand-off
# netlist, parasitics and that mode's and corner's constraints alone. A
# constraint that matches nothing, a loaded net without parasitics, an
# unconstrained endpoint or an unclocked register stops it.
readback_unmatched := not found|Warning 471:

# $(call readback,MODE,CORNER,SDC,SPEF,SLACK_FILE,LOG)
readback = HANDOFF_STEP=slack MODE=$(1) CORNER=$(2) READBACK_SDC=$(3) READBACK_SPEF=$(4) READBACK_OUT=$(5) \
           BUILD_DIR=$(LAYOUT_DIR) sta -no_init -no_splash -exit flow/handoff.tcl > $(6) 2>&1 || { grep '^FAIL' $(6) || tail -5 $(6); exit 1; }; \
           ! grep -E '$(readback_unmatched)' $(6) || { echo "FAIL handoff: constraints that match nothing, in $(6)"; exit 1; }

define readback_session
$(HANDOFF_WORK)/slack_$(1)_$(2).txt: $(HANDOFF_DIR)/ds_mapper_$(1)_$(2).sdc $(HANDOFF_DIR)/ds_mapper.v \
        $(HANDOFF_SPEF) $(HANDOFF_SCRIPTS)
	@echo "== handoff read-back $(1) $(2)"
	@rm -f $$@
	@$$(call readback,$(1),$(2),$(HANDOFF_DIR)/ds_mapper_$(1)_$(2).sdc,$(HANDOFF_SPEF),$$@,$(HANDOFF_WORK)/slack_$(1)_$(2).log)
endef

$(foreach session,$(HANDOFF_SESSIONS),$(eval $(call readback_session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

# A negative slack, a missing session or an unread line fails the hand-off.
slack_met = awk 'NR > 1 && NF != 4 { print "FAIL handoff: unread line in $(1): " $$0; bad = 1 } \
                 NR > 1 && NF == 4 && ($$3 + 0 < 0 || $$4 + 0 < 0) { print "FAIL handoff: negative read-back slack, " $$1 " " $$2; bad = 1 } \
                 END { if (NR != 7) { print "FAIL handoff: " NR - 1 " read-back sessions of 6"; bad = 1 }; exit bad }' $(1)

# A read-back slack more than HANDOFF_MARGIN above sign-off's fails the
# hand-off. The sign-off figures must hold the record's worst setup and hold
# slack, so that they are renewed with it.
within_signoff = awk -v margin=$(HANDOFF_MARGIN) -v figures=$(HANDOFF_SIGNOFF) -v readback=$(1) ' \
    function gap(a, b) { return a > b ? a - b : b - a } \
    FILENAME == "runs/signoff.csv" { split($$0, field, ","); \
        if (field[2] == "setup_slack_ns") record_setup = field[3] * 1000; \
        if (field[2] == "hold_slack_ns")  record_hold  = field[3] * 1000; next } \
    FILENAME == figures && /^(func|shift) / { setup[$$1 " " $$2] = $$3; hold[$$1 " " $$2] = $$4; \
        if (worst_setup == "" || $$3 < worst_setup) worst_setup = $$3; \
        if (worst_hold == ""  || $$4 < worst_hold)  worst_hold  = $$4; next } \
    FILENAME == readback && /^(func|shift) / { key = $$1 " " $$2; compared++; \
        if (!(key in setup)) { print "FAIL handoff: " figures " has no figures for " key; bad = 1; next } \
        if ($$3 - setup[key] > margin) { printf "FAIL handoff: %s read-back setup %+.1f ps is more than %s ps above sign-off'"'"'s %+.1f ps\n", key, $$3, margin, setup[key]; bad = 1 } \
        if ($$4 - hold[key] > margin)  { printf "FAIL handoff: %s read-back hold %+.1f ps is more than %s ps above sign-off'"'"'s %+.1f ps\n", key, $$4, margin, hold[key]; bad = 1 } } \
    END { if (record_setup == "" || record_hold == "") { print "FAIL handoff: runs/signoff.csv holds no setup_slack_ns and hold_slack_ns"; exit 1 } \
          if (gap(worst_setup, record_setup) > 0.01 || gap(worst_hold, record_hold) > 0.01) { \
              printf "FAIL handoff: %s gives worst setup %s and hold %s ps, the record %.3f and %.3f ps\n", figures, worst_setup, worst_hold, record_setup, record_hold; bad = 1 } \
          if (!compared) { print "FAIL handoff: no read-back session in " readback; bad = 1 } \
          if (!bad) printf "PASS handoff: %d read-back sessions none more than %s ps above sign-off\n", compared, margin; \
          exit bad }' runs/signoff.csv $(HANDOFF_SIGNOFF) $(1)

$(HANDOFF_SLACK): $(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_WORK)/slack_$(session).txt)
	@{ printf '%-6s %-6s %9s %9s\n' mode corner setup_ps hold_ps; cat $^; } > $@

# Renews the sign-off figures from a sign-off run's report.json, which
# SIGNOFF_REPORT names, after the record is renewed.
handoff-signoff-figures:
	@test -s "$(SIGNOFF_REPORT)" || { echo "FAIL handoff-signoff-figures: SIGNOFF_REPORT names no report.json"; exit 1; }
	@{ printf '# %s\n' $$(printf -- '-%.0s' $$(seq 76)); \
	   echo '# handoff_signoff_slack.txt  Sign-off worst slack by mode and corner'; \
	   printf '# %s\n' $$(printf -- '-%.0s' $$(seq 76)); \
	   echo '# Generated by make handoff-signoff-figures from the figures'; \
	   echo '# setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns of a sign-off'; \
	   echo '# run (report.json), in ps.'; \
	   printf '%-6s %-6s %9s %9s\n' mode corner setup_ps hold_ps; \
	   python3 -c 'import json, sys; figures = json.load(open(sys.argv[1]))["figures"]; \
	       [print("%-6s %-6s %9.3f %9.3f" % (mode, corner, 1000 * figures["setup_slack_%s_%s_ns" % (mode, corner)], \
	              1000 * figures["hold_slack_%s_%s_ns" % (mode, corner)])) for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]' \
	       "$(SIGNOFF_REPORT)"; } > $(HANDOFF_SIGNOFF).new && mv $(HANDOFF_SIGNOFF).new $(HANDOFF_SIGNOFF) || \
	    { rm -f $(HANDOFF_SIGNOFF).new; echo "FAIL handoff-signoff-figures: $(SIGNOFF_REPORT) lacks a figure"; exit 1; }
	@cat $(HANDOFF_SIGNOFF)

# Each bad copy must fail its own check: an output delay on a port that the
# block lacks, a source line in the SDC, parasitics without their first net,
# a fill cell in the timing netlist with the TT view marked as an estimate, a
# negative slack in the read-back table, shift constraints without one gate
# clock, shift constraints that hold the test enable of one inferred gate at
# 1 (tests/cases/handoff_gate_held.sdc names it), and functional constraints
# without their clock uncertainty, whose read-back lies above sign-off.
# Parasitics with half of every capacitance served as the last case up to
# release 2.1; on release 2.2's layout they lower the worst func SS slack
# (97.6 against 98.9 ps), because the worst path comes from the
# fec_frame_sync input and a faster tree clocks its register earlier (run
# r59).
HANDOFF_BAD := $(HANDOFF_WORK)/bad

test-handoff: $(HANDOFF_FILES)
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views/work
	@cat $(HANDOFF_DIR)/ds_mapper_func_SS.sdc tests/cases/handoff_bad_port.sdc > $(HANDOFF_BAD)/port.sdc
	@if ( $(call readback,func,SS,$(HANDOFF_BAD)/port.sdc,$(HANDOFF_SPEF),$(HANDOFF_BAD)/port.txt,$(HANDOFF_BAD)/port.log) ); then \
	    echo "FAIL test-handoff: the read-back passed a constraint on a missing port"; exit 1; fi
	@grep -q "'fec_parity'" $(HANDOFF_BAD)/port.log || \
	    { echo "FAIL test-handoff: the missing port fec_parity was not reported"; exit 1; }
	@{ cat $(HANDOFF_DIR)/ds_mapper_func_SS.sdc; echo 'source port_budgets.tcl'; } > $(HANDOFF_BAD)/source.sdc
	@$(call names_file,$(HANDOFF_BAD)/source.sdc) | grep -q port_budgets.tcl || \
	    { echo "FAIL test-handoff: the source line was not found"; exit 1; }
	@awk '/^\*D_NET/ && !seen { seen = 1; skip = 1 } !skip { print } /^\*END/ { skip = 0 }' \
	    $(HANDOFF_SPEF) > $(HANDOFF_BAD)/short.spef
	@if ( $(call readback,func,SS,$(HANDOFF_DIR)/ds_mapper_func_SS.sdc,$(HANDOFF_BAD)/short.spef,$(HANDOFF_BAD)/short.txt,$(HANDOFF_BAD)/short.log) ); then \
	    echo "FAIL test-handoff: the read-back passed parasitics without a net"; exit 1; fi
	@grep -q '^FAIL handoff: 1 loaded drivers without parasitics' $(HANDOFF_BAD)/short.log || \
	    { echo "FAIL test-handoff: the missing net was not reported"; exit 1; }
	@cp $(HANDOFF_DIR)/ds_mapper.lef $(HANDOFF_DIR)/ds_mapper_pg.v $(HANDOFF_DIR)/east_pins.txt \
	    $(HANDOFF_DIR)/ds_mapper_SS.lib $(HANDOFF_DIR)/ds_mapper_FF.lib $(HANDOFF_BAD)/views
	@cp $(HANDOFF_WORK)/ports.txt $(HANDOFF_BAD)/views/work
	@sed '0,/comment : "";/s//comment : "Estimate at TT";/' $(HANDOFF_DIR)/ds_mapper_TT.lib > $(HANDOFF_BAD)/views/ds_mapper_TT.lib
	@{ sed '/^endmodule/,$$d' $(HANDOFF_DIR)/ds_mapper.v; echo ' TAPCELL_ASAP7_75t_R TAP_extra ();'; echo 'endmodule'; } \
	    > $(HANDOFF_BAD)/views/ds_mapper.v
	@if HANDOFF_DIR=$(HANDOFF_BAD)/views HANDOFF_STEP=readback BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/handoff.tcl) > $(HANDOFF_BAD)/views.log 2>&1; then \
	    echo "FAIL test-handoff: the read-back passed the bad views"; exit 1; fi
	@for fault in 'ds_mapper_TT.lib is marked as an estimate' 'ds_mapper.v holds 1 fill'; do \
	    grep -q "$$fault" $(HANDOFF_BAD)/views.log || \
	        { echo "FAIL test-handoff: no report of '$$fault'"; exit 1; }; \
	done
	@sed '$$s/[0-9.]*$$/-0.5/' $(HANDOFF_SLACK) > $(HANDOFF_BAD)/slack.txt
	@if $(call slack_met,$(HANDOFF_BAD)/slack.txt) > $(HANDOFF_BAD)/slack.log; then \
	    echo "FAIL test-handoff: a negative read-back hold slack passed"; exit 1; fi
	@grep -q '^FAIL handoff: negative read-back slack' $(HANDOFF_BAD)/slack.log || \
	    { echo "FAIL test-handoff: the negative slack was not reported"; exit 1; }
	@gate=$$(for gate in core div2 div4; do \
	    grep -q "^set_input_delay .*scan_clk_gate_$$gate" $(HANDOFF_DIR)/ds_mapper_shift_SS.sdc || { echo $$gate; break; }; done); \
	    test -n "$$gate" && grep -q "^create_generated_clock -name scan_clk_gate_$$gate " $(HANDOFF_DIR)/ds_mapper_shift_SS.sdc || \
	        { echo "FAIL test-handoff: no gate clock to remove from ds_mapper_shift_SS.sdc"; exit 1; }; \
	    grep -v "scan_clk_gate_$$gate\b" $(HANDOFF_DIR)/ds_mapper_shift_SS.sdc > $(HANDOFF_BAD)/gate.sdc
	@if ( $(call readback,shift,SS,$(HANDOFF_BAD)/gate.sdc,$(HANDOFF_SPEF),$(HANDOFF_BAD)/gate.txt,$(HANDOFF_BAD)/gate.log) ); then \
	    echo "FAIL test-handoff: the read-back passed shift constraints without a gate clock"; exit 1; fi
	@grep -q '^FAIL handoff: [0-9]* unconstrained endpoints' $(HANDOFF_BAD)/gate.log || \
	    { echo "FAIL test-handoff: no unconstrained endpoints reported without a gate clock"; exit 1; }
	@cat $(HANDOFF_DIR)/ds_mapper_shift_SS.sdc tests/cases/handoff_gate_held.sdc > $(HANDOFF_BAD)/held.sdc
	@if ( $(call readback,shift,SS,$(HANDOFF_BAD)/held.sdc,$(HANDOFF_SPEF),$(HANDOFF_BAD)/held.txt,$(HANDOFF_BAD)/held.log) ); then \
	    echo "FAIL test-handoff: the read-back passed shift constraints with an inferred gate held open"; exit 1; fi
	@gate=$$(sed -n 's/^set_case_analysis 1 \[get_pins {\(.*\)\/SE}\]$$/\1/p' tests/cases/handoff_gate_held.sdc); \
	    grep '^unconstrained endpoints behind' $(HANDOFF_BAD)/held.log > $(HANDOFF_BAD)/held_gates.log; \
	    cat $(HANDOFF_BAD)/held_gates.log; \
	    test -n "$$gate" && grep -qF "unconstrained endpoints behind $$gate: " $(HANDOFF_BAD)/held_gates.log && \
	    [ $$(wc -l < $(HANDOFF_BAD)/held_gates.log) -eq 1 ] || \
	    { echo "FAIL test-handoff: no unconstrained endpoints reported behind the held gate '$$gate' alone"; exit 1; }
	@grep -v '^set_clock_uncertainty' $(HANDOFF_DIR)/ds_mapper_func_SS.sdc > $(HANDOFF_BAD)/margin.sdc
	@! cmp -s $(HANDOFF_DIR)/ds_mapper_func_SS.sdc $(HANDOFF_BAD)/margin.sdc || \
	    { echo "FAIL test-handoff: ds_mapper_func_SS.sdc holds no clock uncertainty to remove"; exit 1; }
	@$(call readback,func,SS,$(HANDOFF_BAD)/margin.sdc,$(HANDOFF_SPEF),$(HANDOFF_BAD)/margin.txt,$(HANDOFF_BAD)/margin.log)
	@if $(call within_signoff,$(HANDOFF_BAD)/margin.txt) > $(HANDOFF_BAD)/margin_signoff.log; then \
	    echo "FAIL test-handoff: constraints without clock uncertainty passed"; exit 1; fi
	@grep -q '^FAIL handoff: func SS read-back .* above sign-off' $(HANDOFF_BAD)/margin_signoff.log || \
	    { echo "FAIL test-handoff: the missing uncertainty was not reported above sign-off"; cat $(HANDOFF_BAD)/margin_signoff.log; exit 1; }
	@echo "PASS test-handoff: a missing port, a source line, a missing net, a fill cell, a marked TT view, a negative slack," \
	    "a missing gate clock, an inferred gate held open and constraints without clock uncertainty each failed"

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Constraints in both modes, macros and supplies, before the scan swap, on the
# finished grid and on the stitched placement.
CHECKED_STAGES := floorplan pdn scan_stitch

check-stages: $(foreach stage,$(CHECKED_STAGES),$(call STAGE_DB,$(stage)))
	@mkdir -p $(BUILD_DIR)/checks
	@for stage in $(CHECKED_STAGES); do \
	    for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	        log=$(BUILD_DIR)/checks/$$stage.$$(basename $$sdc .sdc).log; \
	        STAGE=$$stage SDC_FILE=$$sdc $(call layout,flow/check_stage.tcl) > $$log 2>&1; \
	        status=$$?; grep -E '^(PASS|FAIL)' $$log || tail -5 $$log; \
	        [ $$status -eq 0 ] || exit 1; \
	    done; \
	done

check-floorplan: $(call STAGE_DB,scan_stitch)
	@mkdir -p $(BUILD_DIR)/checks
	@CHECK_DB=$< $(call layout,scripts/check_floorplan.tcl) > $(BUILD_DIR)/checks/floorplan.log 2>&1; \
	    status=$$?; grep -E '^(utilization|PASS|FAIL)' $(BUILD_DIR)/checks/floorplan.log || tail -5 $(BUILD_DIR)/checks/floorplan.log; \
	    exit $$status

check-floorplan-placed: $(call STAGE_DB,detail_place)
	@mkdir -p $(BUILD_DIR)/checks
	@CHECK_DB=$< $(call layout,scripts/check_floorplan.tcl) > $(BUILD_DIR)/checks/floorplan_placed.log 2>&1; \
	    status=$$?; grep -E '^(utilization|PASS|FAIL)' $(BUILD_DIR)/checks/floorplan_placed.log || tail -5 $(BUILD_DIR)/checks/floorplan_placed.log; \
	    exit $$status

# The broken case must fail, and for its own faults.
test-floorplan-check: $(call STAGE_DB,scan_stitch)
	@mkdir -p $(BUILD_DIR)/checks
	@if CHECK_DB=$< CHECK_CASE=tests/cases/floorplan_broken.tcl $(call layout,scripts/check_floorplan.tcl) \
	        > $(BUILD_DIR)/checks/floorplan_broken.log 2>&1; then \
	    echo "FAIL test-floorplan-check: the broken case passed"; exit 1; fi
	@for fault in 'bank 0 is R0, not R180' 'bank 3 is R0, not MX' 'M2-M8' 'no placement keep-out' 'chain 3'; do \
	    grep -q -- "$$fault" $(BUILD_DIR)/checks/floorplan_broken.log || \
	        { echo "FAIL test-floorplan-check: no report of '$$fault'"; exit 1; }; \
	done
	@echo "PASS test-floorplan-check: the broken case failed on each of its faults"

# The stitch stage with one inferred clock gate left on its tie must stop, and
# name that gate.
SCAN_GATE_DIR  := $(BUILD_DIR)/scan_gate
SCAN_GATE_CASE := clockgate$$_1

test-scan-gates: $(call STAGE_DB,global_place)
	@rm -rf $(SCAN_GATE_DIR) && mkdir -p $(SCAN_GATE_DIR)
	@ln -s $(abspath $(BUILD_DIR)/global_place) $(SCAN_GATE_DIR)/global_place
	@if BUILD_DIR=$(SCAN_GATE_DIR) SCAN_GATE_HELD='$(SCAN_GATE_CASE)' $(call layout,flow/scan_stitch.tcl) \
	        > $(SCAN_GATE_DIR)/scan_stitch.log 2>&1; then \
	    echo "FAIL test-scan-gates: the stitch stage passed a gate with a tied test enable"; exit 1; fi
	@grep -qF 'scan_stitch: FAIL $(SCAN_GATE_CASE) test enable on' $(SCAN_GATE_DIR)/scan_stitch.log || \
	    { echo "FAIL test-scan-gates: no report of the tied gate"; tail -5 $(SCAN_GATE_DIR)/scan_stitch.log; exit 1; }
	@! test -e $(SCAN_GATE_DIR)/scan_stitch/ds_mapper.odb || \
	    { echo "FAIL test-scan-gates: the stage wrote a stitched layout"; exit 1; }
	@echo "PASS test-scan-gates: a gate left on its tie stopped the stitch stage"

.PHONY: test-scan-gates

# The route stage on the placed layout with an overflow limit under its count
# must stop after the first global route, for its overflow, before detailed
# routing. Release 2.0's band left 4 tracks there and the case took a limit of
# 0; release 2.1's placed layout leaves none (run r52), so it takes -1.
ROUTE_GATE_DIR   := $(BUILD_DIR)/route_gate
ROUTE_GATE_LIMIT := -1

test-route-gate: $(call STAGE_DB,shift_hold)
	@rm -rf $(ROUTE_GATE_DIR) && mkdir -p $(ROUTE_GATE_DIR)
	@ln -s $(abspath $(BUILD_DIR)/shift_hold) $(ROUTE_GATE_DIR)/shift_hold
	@if BUILD_DIR=$(ROUTE_GATE_DIR) ROUTE_OVERFLOW_LIMIT=$(ROUTE_GATE_LIMIT) $(call layout,flow/route.tcl) > $(ROUTE_GATE_DIR)/route.log 2>&1; then \
	    echo "FAIL test-route-gate: the route stage passed an overflow limit of $(ROUTE_GATE_LIMIT)"; exit 1; fi
	@grep -q -- 'route: first global route overflow [0-9][0-9]* tracks is over the limit of $(ROUTE_GATE_LIMIT)' $(ROUTE_GATE_DIR)/route.log || \
	    { echo "FAIL test-route-gate: no overflow stop reported"; tail -5 $(ROUTE_GATE_DIR)/route.log; exit 1; }
	@! test -e $(ROUTE_GATE_DIR)/route/ds_mapper.odb || \
	    { echo "FAIL test-route-gate: the stage wrote a routed layout"; exit 1; }
	@echo "PASS test-route-gate: an overflow limit of $(ROUTE_GATE_LIMIT) stopped the route stage before detailed routing"

.PHONY: test-route-gate

# The shift hold stage and the routed ECO, given shift constraints that stop
# scan_clk at one inferred clock gate, must each stop and write no layout.
SHIFT_CLOCK_DIR := $(BUILD_DIR)/shift_clocks

test-shift-clocks: $(call STAGE_DB,cts) $(call STAGE_DB,route)
	@rm -rf $(SHIFT_CLOCK_DIR) && mkdir -p $(SHIFT_CLOCK_DIR)
	@ln -s $(abspath $(BUILD_DIR)/cts) $(SHIFT_CLOCK_DIR)/cts
	@ln -s $(abspath $(BUILD_DIR)/route) $(SHIFT_CLOCK_DIR)/route
	@cat $(SDC_SHIFT) tests/cases/shift_gate_blocked.sdc > $(SHIFT_CLOCK_DIR)/shift.sdc
	@for stage in shift_hold eco; do \
	    if BUILD_DIR=$(SHIFT_CLOCK_DIR) SDC_FILE=$(SHIFT_CLOCK_DIR)/shift.sdc $(call layout,flow/$$stage.tcl) \
	            > $(SHIFT_CLOCK_DIR)/$$stage.log 2>&1; then \
	        echo "FAIL test-shift-clocks: the $$stage stage passed with scan_clk stopped at a gate"; exit 1; fi; \
	    grep -E "^$$stage: FAIL [1-9][0-9]* of [0-9]+ registers and memories have no rising scan_clk arrival" \
	        $(SHIFT_CLOCK_DIR)/$$stage.log || \
	        { echo "FAIL test-shift-clocks: no missing arrival reported by $$stage"; tail -5 $(SHIFT_CLOCK_DIR)/$$stage.log; exit 1; }; \
	    ! test -e $(SHIFT_CLOCK_DIR)/$$stage/ds_mapper.odb || \
	        { echo "FAIL test-shift-clocks: the $$stage stage wrote a layout"; exit 1; }; \
	done
	@echo "PASS test-shift-clocks: scan_clk stopped at a gate stopped the shift hold stage and the routed ECO"

.PHONY: test-shift-clocks

# ----------------------------------------------------------------------------
# Pins against release 2.1
# ----------------------------------------------------------------------------
# The hand-off abstract and the final DEF's outline against the pin table of
# release 2.1. PIN_LEF and PIN_DEF may name another layout's files.
PIN_TABLE := flow/pins_release_2_1.tsv
PIN_LEF   ?= $(HANDOFF_DIR)/ds_mapper.lef
PIN_DEF   ?= $(LAYOUT_DIR)/final/ds_mapper.def
PIN_BAD   := $(BUILD_DIR)/pin_bad

pin_check = python3 scripts/pin_check.py --lef $(1) --def $(PIN_DEF) --table $(PIN_TABLE)

.PHONY: pin-check test-pin-check

pin-check: $(PIN_LEF)
	@$(call pin_check,$(PIN_LEF))

# Copies of the abstract with s_axis_tready one track north, fec_take on M5
# and scan_out[7] removed must each fail and name that pin.
test-pin-check: $(PIN_LEF)
	@rm -rf $(PIN_BAD) && mkdir -p $(PIN_BAD)
	@python3 tests/cases/pin_bad.py $(PIN_LEF) $(PIN_BAD)
	@for case in 'moved:pin s_axis_tready moved by +0.000 um in x and +0.048 um in y' \
	             'layer:pin fec_take is on M5, release 2.1 on M4' \
	             'removed:pin scan_out[7] of the north edge is missing'; do \
	    name=$${case%%:*}; fault=$${case#*:}; \
	    if $(call pin_check,$(PIN_BAD)/$$name.lef) > $(PIN_BAD)/$$name.log 2>&1; then \
	        echo "FAIL test-pin-check: the $$name copy passed"; exit 1; fi; \
	    grep -qF "FAIL $$fault" $(PIN_BAD)/$$name.log || \
	        { echo "FAIL test-pin-check: no '$$fault' for the $$name copy"; tail -3 $(PIN_BAD)/$$name.log; exit 1; }; \
	    grep -F "FAIL $$fault" $(PIN_BAD)/$$name.log; \
	done
	@echo "PASS test-pin-check: a pin moved by one track, a pin on another layer and a missing pin each failed"

# The floorplan must stop on a copy of the pin table without the row of
# credit_valid, on one with a row for fec_parity, which is no port, and on one
# with s_axis_tready 10 nm off its track, and write no layout.
PIN_TABLE_BAD := $(BUILD_DIR)/pin_table_bad

.PHONY: test-pin-table

test-pin-table: $(NETLIST)
	@rm -rf $(PIN_TABLE_BAD) && mkdir -p $(PIN_TABLE_BAD)
	@python3 tests/cases/pin_table_bad.py $(PIN_TABLE) $(PIN_TABLE_BAD)
	@for case in 'missing:floorplan: port credit_valid has no row in' \
	             'extra:has a row for fec_parity, which is no port of the netlist' \
	             'offtrack:floorplan: pin s_axis_tready lies between the tracks of M4'; do \
	    name=$${case%%:*}; fault=$${case#*:}; \
	    if PIN_TABLE=$(PIN_TABLE_BAD)/$$name.tsv BUILD_DIR=$(PIN_TABLE_BAD)/$$name $(call layout,flow/floorplan.tcl) \
	            > $(PIN_TABLE_BAD)/$$name.log 2>&1; then \
	        echo "FAIL test-pin-table: the floorplan passed the $$name table"; exit 1; fi; \
	    grep -F "$$fault" $(PIN_TABLE_BAD)/$$name.log || \
	        { echo "FAIL test-pin-table: no '$$fault' for the $$name table"; tail -3 $(PIN_TABLE_BAD)/$$name.log; exit 1; }; \
	    ! test -e $(PIN_TABLE_BAD)/$$name/floorplan/ds_mapper.odb || \
	        { echo "FAIL test-pin-table: the floorplan wrote a layout from the $$name table"; exit 1; }; \
	done
	@echo "PASS test-pin-table: a port without a row, a row without a port and a pin off its track each stopped the floorplan"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
SPARE_DEF     ?= $(LAYOUT_DIR)/final/ds_mapper.def
SPARE_NETLIST ?= $(LAYOUT_DIR)/final/ds_mapper.v
SPARE_LEFS    := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef)
SPARE_BAD     := $(BUILD_DIR)/spare_bad

spare_report = python3 scripts/spare_report.py --def $(1) --netlist $(SPARE_NETLIST) --sites flow/spare_sites.tsv \
               --group-cell rtl/cells/cell_spare_group.sv $(addprefix --lef ,$(SPARE_LEFS))

.PHONY: spare-report test-spare-report

spare-report: $(LAYOUT_DB)
	@$(call spare_report,$(SPARE_DEF))

# A copy of the DEF without spare_c11 and one with revision bit 2's low tie
# 50 um east must each fail for that fault.
test-spare-report: $(LAYOUT_DB)
	@rm -rf $(SPARE_BAD) && mkdir -p $(SPARE_BAD)
	@python3 tests/cases/spare_bad.py $(SPARE_DEF) $(SPARE_BAD)
	@for case in 'group:spare group spare_c11 has none of its 31 cells' \
	             'tie:revision bit 2: u_apb_regs.gen_metal_revision[2].u_tie.u_tie_lo is'; do \
	    name=$${case%%:*}; fault=$${case#*:}; \
	    if $(call spare_report,$(SPARE_BAD)/$$name.def) > $(SPARE_BAD)/$$name.log 2>&1; then \
	        echo "FAIL test-spare-report: the $$name copy passed"; exit 1; fi; \
	    grep -qF "FAIL $$fault" $(SPARE_BAD)/$$name.log || \
	        { echo "FAIL test-spare-report: no '$$fault' for the $$name copy"; tail -3 $(SPARE_BAD)/$$name.log; exit 1; }; \
	    grep -F "FAIL $$fault" $(SPARE_BAD)/$$name.log; \
	done
	@echo "PASS test-spare-report: a missing group and a revision tie 50 um from its load each failed"

# ----------------------------------------------------------------------------
# Spare cells and metal-revision ties
# ----------------------------------------------------------------------------
# Each metal-revision bit is traced from its tie in use to the D pin of its
# read register. With TIE_REFERENCE the tie nets must keep the loads that
# they have there, so that the layout has not buffered them.
TIE_NETLIST   ?= $(NETLIST)
TIE_REFERENCE ?=
TIE_DIR       := $(BUILD_DIR)/tie_check
TIE_BAD_BIT   := 2
TIE_LIBERTY    = $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*) \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                 $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# $(call tie_check,NETLIST[,REFERENCE])
tie_check = python3 scripts/tie_check.py --netlist $(1) $(if $(2),--reference $(2)) --rtl rtl/apb_regs.sv \
            --spare-group rtl/cells/cell_spare_group.sv --top rtl/ds_mapper.sv --liberty $(TIE_LIBERTY)

.PHONY: tie-check test-tie-check spare-check test-spare-check

tie-check:
	@mkdir -p $(TIE_DIR)
	@$(call tie_check,$(TIE_NETLIST),$(TIE_REFERENCE)) > $(TIE_DIR)/check.log 2>&1; \
	    status=$$?; cat $(TIE_DIR)/check.log; exit $$status

# Each bad copy must fail, and for its own fault: bit TIE_BAD_BIT with its load
# pin moved onto a constant (that bit alone), a line that is no Verilog, and no
# netlist at all.
test-tie-check:
	@rm -rf $(TIE_DIR)/bad && mkdir -p $(TIE_DIR)/bad
	@python3 tests/cases/tie_bit_constant.py $(TIE_NETLIST) $(TIE_DIR)/bad/constant.v $(TIE_BAD_BIT)
	@if $(call tie_check,$(TIE_DIR)/bad/constant.v) > $(TIE_DIR)/bad/constant.log 2>&1; then \
	    echo "FAIL test-tie-check: the netlist with bit $(TIE_BAD_BIT) built as a constant passed"; exit 1; fi
	@grep '^FAIL tie check: bit ' $(TIE_DIR)/bad/constant.log
	@grep -q '^FAIL tie check: bit $(TIE_BAD_BIT) not reached' $(TIE_DIR)/bad/constant.log && \
	    [ $$(grep -c '^FAIL tie check: bit ' $(TIE_DIR)/bad/constant.log) -eq 1 ] || \
	    { echo "FAIL test-tie-check: bit $(TIE_BAD_BIT) alone was not reported"; exit 1; }
	@{ cat $(TIE_NETLIST); echo 'assign = ;'; } > $(TIE_DIR)/bad/unparsed.v
	@if $(call tie_check,$(TIE_DIR)/bad/unparsed.v) > $(TIE_DIR)/bad/unparsed.log 2>&1; then \
	    echo "FAIL test-tie-check: a netlist with a line that is no Verilog passed"; exit 1; fi
	@grep -q '^FAIL tie check: unparsed line [0-9]* of ' $(TIE_DIR)/bad/unparsed.log || \
	    { echo "FAIL test-tie-check: no unparsed line reported"; tail -3 $(TIE_DIR)/bad/unparsed.log; exit 1; }
	@if $(call tie_check,$(TIE_DIR)/bad/none.v) > $(TIE_DIR)/bad/none.log 2>&1; then \
	    echo "FAIL test-tie-check: a missing netlist passed"; exit 1; fi
	@grep -q '^FAIL tie check: no netlist ' $(TIE_DIR)/bad/none.log || \
	    { echo "FAIL test-tie-check: no missing netlist reported"; tail -3 $(TIE_DIR)/bad/none.log; exit 1; }
	@echo "PASS test-tie-check: bit $(TIE_BAD_BIT) built as a constant, an unparsed line and a missing netlist each failed"

# Every spare cell and revision tie must stand in the final layout with the
# master, place and orientation that its placing stage gave it, fixed and kept
# from repair.
SPARE_DB      ?= $(LAYOUT_DB)
SPARE_RECORDS := $(LAYOUT_DIR)/spare_place/spares.txt $(LAYOUT_DIR)/detail_place/revision_ties.txt
SPARE_DIR     := $(BUILD_DIR)/spare_check

spare-check:
	@mkdir -p $(SPARE_DIR)
	@CHECK_DB=$(SPARE_DB) SPARE_RECORDS="$(SPARE_RECORDS)" $(call layout,scripts/spare_check.tcl) > $(SPARE_DIR)/check.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL)' $(SPARE_DIR)/check.log || tail -5 $(SPARE_DIR)/check.log; \
	    [ $$status -eq 0 ] && grep -q '^PASS spare check' $(SPARE_DIR)/check.log

# A record with one spare cell 0.54 um off its place must fail on that cell.
test-spare-check:
	@rm -rf $(SPARE_DIR)/bad && mkdir -p $(SPARE_DIR)/bad
	@awk '!/^#/ && !done { $$4 = sprintf("%.3f", $$4 + 0.54); print $$1 > "$(SPARE_DIR)/bad/moved.txt"; done = 1 } { print }' \
	    $(firstword $(SPARE_RECORDS)) > $(SPARE_DIR)/bad/spares.txt
	@cell=$$(cat $(SPARE_DIR)/bad/moved.txt); \
	    if CHECK_DB=$(SPARE_DB) SPARE_RECORDS="$(SPARE_DIR)/bad/spares.txt $(lastword $(SPARE_RECORDS))" \
	            $(call layout,scripts/spare_check.tcl) > $(SPARE_DIR)/bad/check.log 2>&1; then \
	        echo "FAIL test-spare-check: the record with $$cell moved passed"; exit 1; fi; \
	    grep -F "FAIL spare check: $$cell stands at" $(SPARE_DIR)/bad/check.log && \
	    [ $$(grep -c '^FAIL spare check' $(SPARE_DIR)/bad/check.log) -eq 1 ] || \
	    { echo "FAIL test-spare-check: $$cell alone was not reported"; tail -3 $(SPARE_DIR)/bad/check.log; exit 1; }; \
	    echo "PASS test-spare-check: $$cell 0.54 um off its place failed the check"

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The stitched netlist is the last one of the CI flow. Synthesis leaves its
# inner stages beside its netlist to guide the proof.
LAST_NETLIST := $(BUILD_DIR)/scan_stitch/ds_mapper.v
STAGES_DIR   := $(BUILD_DIR)/synth/stages

equiv: $(call STAGE_DB,scan_stitch)
	@$(call equivalence,$(RTL_LIST),$(LAST_NETLIST),$(STAGES_DIR),$(BUILD_DIR)/equiv) || \
	    { echo "FAIL equiv: the stitched netlist is not proved equal to the RTL"; exit 1; }
	@echo "PASS equiv: the stitched netlist is equal to the RTL"

# The hand-off timing netlist, with the clock trees and every repair, against
# the same RTL. test-equiv-check shows the proof failing on a changed gate.
.PHONY: equiv-handoff
equiv-handoff: $(HANDOFF_DIR)/ds_mapper.v
	@$(call equivalence,$(RTL_LIST),$<,$(STAGES_DIR),$(BUILD_DIR)/equiv_handoff) || \
	    { echo "FAIL equiv-handoff: the hand-off netlist is not proved equal to the RTL"; exit 1; }
	@echo "PASS equiv-handoff: the hand-off netlist is equal to the RTL"

# One gate of a copy is changed, and the check must prove the difference.
# The checker reports a difference only after most of its budget has run, so
# this case gets 600 s in place of the default budget of the proof. On
# release 2.0's netlist the difference came after 288 s, and one CI run beside
# no other job ran out of a budget of 300 s.
BROKEN_DIR := $(BUILD_DIR)/equiv_broken

test-equiv-check: $(call STAGE_DB,scan_stitch)
	@mkdir -p $(BROKEN_DIR)
	@sed -z -f tests/cases/equiv_broken.sed $(LAST_NETLIST) > $(BROKEN_DIR)/ds_mapper.v
	@! cmp -s $(LAST_NETLIST) $(BROKEN_DIR)/ds_mapper.v || \
	    { echo "FAIL test-equiv-check: the case changed no gate"; exit 1; }
	@$(call equivalence,$(RTL_LIST),$(BROKEN_DIR)/ds_mapper.v,$(STAGES_DIR),$(BROKEN_DIR)/check,600); \
	    status=$$?; [ $$status -eq $(equivalence_differs) ] || \
	    { echo "FAIL test-equiv-check: exit $$status, not a proven difference"; exit 1; }
	@echo "PASS test-equiv-check: the changed gate was found"

COUNT_STAGE ?= detail_place

count: $(call STAGE_DB,$(COUNT_STAGE))
	@COUNT_DB=$< $(call layout,scripts/count_instances.tcl) 2>&1 | tee $(BUILD_DIR)/$(COUNT_STAGE)/count.rpt | \
	    sed -n '/^item/,$$p'

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-flow: scan_stitch check-stages check-floorplan test-floorplan-check test-scan-gates

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,synth floorplan scan_swap pdn spare_place global_place scan_stitch detail_place cts shift_hold route final eco checks \
	    equiv equiv_broken equiv_handoff handoff)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci signoff
ci:
	scripts/ci.sh

# The block rebuilt to GDS, its sign-off run and the project's own checks
signoff:
	THREADS=$(THREADS) scripts/signoff.sh

# ----------------------------------------------------------------------------
# Scan shift, reset and cell mix checks
# ----------------------------------------------------------------------------
.PHONY: scan-shift test-scan-shift reset-xcheck test-reset-xcheck vt-share test-vt-share

# The latest layout netlist and layout are taken unless named on the command
# line. The chain list of the stitch stage gives the chain lengths.
LATEST_STAGES  := final detail_place scan_stitch
SCAN_NETLIST   ?= $(firstword $(wildcard $(foreach stage,$(LATEST_STAGES),$(BUILD_DIR)/$(stage)/ds_mapper.v)))
SCAN_CHAINS    ?= $(BUILD_DIR)/scan_stitch/chains.txt
SCAN_DIR       := $(BUILD_DIR)/scan_shift
RESET_NETLIST  ?=
RESET_DIR      := $(BUILD_DIR)/reset_xcheck
VT_DESIGN      ?= $(firstword $(wildcard $(foreach stage,$(LATEST_STAGES),$(BUILD_DIR)/$(stage)/ds_mapper.def)))
VT_LIMIT       ?= 25
VT_DIR         := $(BUILD_DIR)/vt_share
SIM_SEED       ?= 1

scan-shift:
	@scripts/scan_shift.sh "$(SCAN_NETLIST)" $(SCAN_CHAINS) $(SCAN_DIR)/check $(SIM_SEED)

# Chain 3 with its head flop bypassed must fail, and on chain 3 alone.
test-scan-shift:
	@mkdir -p $(SCAN_DIR)/broken
	@tests/cases/scan_chain_cut.py "$(SCAN_NETLIST)" $(SCAN_DIR)/broken/ds_mapper.v 3
	@if scripts/scan_shift.sh $(SCAN_DIR)/broken/ds_mapper.v $(SCAN_CHAINS) $(SCAN_DIR)/broken/check $(SIM_SEED) \
	        > $(SCAN_DIR)/broken/check.log 2>&1; then \
	    echo "FAIL test-scan-shift: the cut chain passed"; exit 1; fi
	@sed -n '/^ *chain /,/^FAIL/p' $(SCAN_DIR)/broken/check.log
	@failed=$$(awk '$$1 ~ /^[0-7]$$/ && $$5 + $$6 > 0 { print $$1 }' $(SCAN_DIR)/broken/check.log | tr '\n' ' '); \
	    [ "$$failed" = "3 " ] || { echo "FAIL test-scan-shift: failing chains '$$failed', not chain 3 alone"; exit 1; }
	@echo "PASS test-scan-shift: the cut chain 3 failed the shift"

# The netlist runs only when RESET_NETLIST names one.
reset-xcheck:
	@status=0; \
	    scripts/reset_xcheck.sh rtl $(RTL_LIST) $(RESET_DIR)/rtl $(SIM_SEED) || status=1; \
	    if [ -n "$(RESET_NETLIST)" ]; then \
	        scripts/reset_xcheck.sh netlist $(RESET_NETLIST) $(RESET_DIR)/netlist $(SIM_SEED) || status=1; \
	    fi; \
	    exit $$status

# The RTL with the reset of pslverr removed must fail, and on pslverr.
test-reset-xcheck:
	@tests/cases/reset_drop.py $(RTL_LIST) $(RESET_DIR)/broken
	@if scripts/reset_xcheck.sh rtl $(RESET_DIR)/broken/files.f $(RESET_DIR)/broken/check $(SIM_SEED) \
	        > $(RESET_DIR)/broken/check.log 2>&1; then \
	    echo "FAIL test-reset-xcheck: the RTL without the pslverr reset passed"; exit 1; fi
	@sed -n '/^ *output /,/^FAIL/p' $(RESET_DIR)/broken/check.log
	@awk '$$1 == "pslverr" && $$5 > 0 { found = 1 } END { exit !found }' $(RESET_DIR)/broken/check.log || \
	    { echo "FAIL test-reset-xcheck: pslverr was not reported unknown"; exit 1; }
	@echo "PASS test-reset-xcheck: the unreset pslverr failed the check"

vt-share:
	@mkdir -p $(VT_DIR)
	@VT_DESIGN="$(VT_DESIGN)" VT_LIMIT=$(VT_LIMIT) $(call layout,scripts/vt_share.tcl) > $(VT_DIR)/vt_share.log 2>&1; \
	    status=$$?; sed -n '/^flavour/,$$p' $(VT_DIR)/vt_share.log | grep . || \
	    { tail -5 $(VT_DIR)/vt_share.log; echo "FAIL vt-share: no report from $(VT_DESIGN)"; }; \
	    [ $$status -eq 0 ] && grep -q '^PASS vt share' $(VT_DIR)/vt_share.log

# Two inverters, one of them SLVT, must fail the 25% limit.
test-vt-share:
	@mkdir -p $(VT_DIR)
	@if VT_DESIGN=tests/cases/vt_share_half.def VT_LIMIT=25 $(call layout,scripts/vt_share.tcl) \
	        > $(VT_DIR)/vt_share_half.log 2>&1; then \
	    echo "FAIL test-vt-share: half SLVT passed"; exit 1; fi
	@grep -q '^FAIL vt share: SLVT is 50.00%' $(VT_DIR)/vt_share_half.log || \
	    { echo "FAIL test-vt-share: no SLVT share failure reported"; tail -5 $(VT_DIR)/vt_share_half.log; exit 1; }
	@echo "PASS test-vt-share: half SLVT failed the limit"

# ----------------------------------------------------------------------------
# Bench seeds
# ----------------------------------------------------------------------------
# Every bench run at bench seeds 1 to BENCH_SEEDS, in Verilator, must pass.
BENCH_SEEDS ?= 20

.PHONY: bench-seeds test-bench-seeds
BENCH_SEEDS_DIR := $(BUILD_DIR)/bench_seeds
BENCH_SEEDS_BAD := $(BENCH_SEEDS_DIR)/bad

bench-seeds:
	@scripts/bench_seeds.sh $(BENCH_SEEDS) $(BENCH_SEEDS_DIR)

# Copies of the run log must fail: one with a passing run marked failed, and
# one with that run missing.
test-bench-seeds:
	@test -s $(BENCH_SEEDS_DIR)/runs.log || { echo "FAIL test-bench-seeds: run make bench-seeds first"; exit 1; }
	@mkdir -p $(BENCH_SEEDS_BAD)
	@run=$$(awk '$$1 == "verilator" && $$2 ~ /^test=/ && $$3 == "pass" { print $$2; exit }' $(BENCH_SEEDS_DIR)/runs.log); \
	    test -n "$$run" || { echo "FAIL test-bench-seeds: no passing run in the log"; exit 1; }; \
	    awk -v run="$$run" '$$1 == "verilator" && $$2 == run { $$3 = "FAIL" } { print }' \
	        $(BENCH_SEEDS_DIR)/runs.log > $(BENCH_SEEDS_BAD)/marked.log; \
	    awk -v run="$$run" '!($$1 == "verilator" && $$2 == run)' \
	        $(BENCH_SEEDS_DIR)/runs.log > $(BENCH_SEEDS_BAD)/missing.log; \
	    if scripts/bench_seeds.sh $(BENCH_SEEDS) $(BENCH_SEEDS_BAD) $(BENCH_SEEDS_BAD)/marked.log \
	            > $(BENCH_SEEDS_BAD)/marked.out 2>&1; then \
	        echo "FAIL test-bench-seeds: the log with $$run marked failed passed"; exit 1; fi; \
	    grep -qx "FAIL bench-seeds: $$run fails" $(BENCH_SEEDS_BAD)/marked.out || \
	        { echo "FAIL test-bench-seeds: $$run not named as failing"; cat $(BENCH_SEEDS_BAD)/marked.out; exit 1; }; \
	    if scripts/bench_seeds.sh $(BENCH_SEEDS) $(BENCH_SEEDS_BAD) $(BENCH_SEEDS_BAD)/missing.log \
	            > $(BENCH_SEEDS_BAD)/missing.out 2>&1; then \
	        echo "FAIL test-bench-seeds: the log without $$run passed"; exit 1; fi; \
	    grep -q "^FAIL bench-seeds: .* runs judged, .* expected$$" $(BENCH_SEEDS_BAD)/missing.out || \
	        { echo "FAIL test-bench-seeds: the missing run not reported"; cat $(BENCH_SEEDS_BAD)/missing.out; exit 1; }; \
	    echo "PASS test-bench-seeds: the log failed with $$run marked failed and with it missing"

# ----------------------------------------------------------------------------
# Padding rule of the model
# ----------------------------------------------------------------------------
# The model alone judges written word streams: six that the padding rule or
# the fill in front of a frame closed by a violation accepts, and six that
# they do not. With one more idle word after each accepted run, exactly the
# six accepted streams must fail.
PADDING_DIR := $(BUILD_DIR)/padding_rule

.PHONY: padding-rule test-padding-rule

$(PADDING_DIR)/obj/padding_check: tb/ds_mapper_model.sv tb/padding_check.sv
	@mkdir -p $(PADDING_DIR)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module padding_check \
	    tb/ds_mapper_model.sv tb/padding_check.sv -Mdir $(PADDING_DIR)/obj -o padding_check -j 4 \
	    > $(PADDING_DIR)/build.log 2>&1 || { echo "FAIL padding-rule: build failed, see $(PADDING_DIR)/build.log"; exit 1; }

padding-rule: $(PADDING_DIR)/obj/padding_check
	@timeout 60 $< > $(PADDING_DIR)/run.log 2>&1; \
	    grep -q '^PASS padding-rule: 12 cases$$' $(PADDING_DIR)/run.log && ! grep -q '^FAIL' $(PADDING_DIR)/run.log || \
	    { grep -E '^(FAIL|case)' $(PADDING_DIR)/run.log; echo "FAIL padding-rule: see $(PADDING_DIR)/run.log"; exit 1; }
	@grep -E '^case' $(PADDING_DIR)/run.log
	@grep '^PASS padding-rule' $(PADDING_DIR)/run.log

test-padding-rule: $(PADDING_DIR)/obj/padding_check
	@timeout 60 $< +extra_idle=1 > $(PADDING_DIR)/extra_idle.log 2>&1; \
	    grep -q '^FAIL padding-rule: 6 of 12 cases$$' $(PADDING_DIR)/extra_idle.log || \
	    { tail -3 $(PADDING_DIR)/extra_idle.log; echo "FAIL test-padding-rule: the six accepted streams did not fail with one more idle word"; exit 1; }
	@echo "PASS test-padding-rule: $$(grep -c '^FAIL padding case' $(PADDING_DIR)/extra_idle.log) accepted streams failed with one more idle word"

# ----------------------------------------------------------------------------
# Held lookahead entries after a swap
# ----------------------------------------------------------------------------
# The held-entry simulation runs on rtl/ and must pass. HELD_RTL names another
# folder laid out like rtl/.
HELD_RTL ?= rtl
HELD_DIR := $(BUILD_DIR)/held_swap

.PHONY: held-swap test-held-swap test-held-assert held-swap-front

held-swap:
	@scripts/held_swap.sh --rtl $(HELD_RTL) --out $(HELD_DIR)/runs

# Release 1.1's RTL keeps the held entries of removed destinations, and each of
# its runs must fail for that reason. Its RTL is no longer in the tree and is
# taken from the repository's history, so the check fails in a checkout
# without commit c6be7c3.
HELD_RELEASE     := c6be7c3
HELD_RELEASE_DIR := $(HELD_DIR)/release_1_1

$(HELD_RELEASE_DIR)/rtl/files.f:
	@rm -rf $(HELD_RELEASE_DIR)
	@mkdir -p $(HELD_RELEASE_DIR)
	@git archive -o $(HELD_RELEASE_DIR)/rtl.tar $(HELD_RELEASE) rtl && tar -xf $(HELD_RELEASE_DIR)/rtl.tar -C $(HELD_RELEASE_DIR) || \
	    { echo "FAIL test-held-swap: no RTL of release 1.1 at commit $(HELD_RELEASE)"; rm -rf $(HELD_RELEASE_DIR)/rtl; exit 1; }
	@test -f $@ || { echo "FAIL test-held-swap: commit $(HELD_RELEASE) has no rtl/files.f"; exit 1; }

test-held-swap: $(HELD_RELEASE_DIR)/rtl/files.f
	@if scripts/held_swap.sh --rtl $(HELD_RELEASE_DIR)/rtl --out $(HELD_RELEASE_DIR)/runs > $(HELD_RELEASE_DIR)/runs.log 2>&1; then \
	    echo "FAIL test-held-swap: release 1.1's RTL passed"; exit 1; fi
	@tail -1 $(HELD_RELEASE_DIR)/runs.log
	@runs=$$(grep -cE ' phase [0-3] ' $(HELD_RELEASE_DIR)/runs.log); \
	    held=$$(grep -cE ' phase [0-3] +FAIL .*HELD SWAP FAIL: [0-9]+ held lookahead entries of absent destinations' $(HELD_RELEASE_DIR)/runs.log); \
	    [ "$$runs" -gt 0 ] && [ "$$held" -eq "$$runs" ] || \
	    { echo "FAIL test-held-swap: $$held of $$runs runs failed on held entries of absent destinations"; exit 1; }
	@echo "PASS test-held-swap: every run on release 1.1's RTL failed on held entries of absent destinations"

# The scheduler's assertion on held entries outside the walk's stages must
# fail a run of both simulators on a copy of the RTL whose parking is turned
# off. The copy is made again on every run, so a change of the RTL is seen.
HELD_OFF_DIR := $(HELD_DIR)/parking_off
HELD_OFF_RTL := $(HELD_OFF_DIR)/rtl
HELD_ASSERT  := held length outside the walk's stages

test-held-assert:
	@rm -rf $(HELD_OFF_DIR)
	@mkdir -p $(HELD_OFF_DIR)
	@cp -R $(HELD_RTL) $(HELD_OFF_RTL)
	@sed -i 's/park_select\[i\] = park_ready\[i\] & ~found;/park_select[i] = 1'"'"'b0;/' $(HELD_OFF_RTL)/scheduler.sv
	@grep -q "park_select\[i\] = 1'b0;" $(HELD_OFF_RTL)/scheduler.sv || \
	    { echo "FAIL test-held-assert: parking not turned off in the copy of $(HELD_RTL)"; exit 1; }
	@if scripts/held_swap.sh --rtl $(HELD_OFF_RTL) --out $(HELD_OFF_DIR)/runs --scenarios cut_next --phases 0 \
	        > $(HELD_OFF_DIR)/runs.log 2>&1; then \
	    echo "FAIL test-held-assert: the runs without parking passed"; exit 1; fi
	@logs=$$(ls $(HELD_OFF_DIR)/runs/*_cut_next_0.log 2>/dev/null); \
	    [ $$(echo $$logs | wc -w) -eq 2 ] || \
	        { echo "FAIL test-held-assert: not one run of each simulator"; tail -3 $(HELD_OFF_DIR)/runs.log; exit 1; }; \
	    for log in $$logs; do \
	        grep -q "$(HELD_ASSERT)" $$log || \
	            { echo "FAIL test-held-assert: no assertion in $$log"; tail -3 $(HELD_OFF_DIR)/runs.log; exit 1; }; \
	        echo "$$(basename $$log): $$(grep -m 1 "$(HELD_ASSERT)" $$log)"; \
	    done
	@echo "PASS test-held-assert: the assertion failed the runs of both simulators without parking"

# Underflow at the map's front: the cascade without its spacer allocation puts
# two destinations that hold lengths in 8-word allocations at the front of the
# map, with backlogged allocations behind them, and must pass at every phase.
# Releases 1.1 and 1.2 leave idle words in the allocation behind them.
held-swap-front:
	@scripts/held_swap.sh --rtl $(HELD_RTL) --out $(HELD_DIR)/front --scenarios cascade --plusargs '+spacer=0'


# A lone destination of 64-byte frames at a credit-to-beat delay of 13 cycles
# right after two destinations left with released lengths must fill every
# word at every phase. With parking turned off the two held entries block
# early release, and each run must fail on fill at the pins.
HELD_ALONE_DIR := $(HELD_DIR)/alone
HELD_STUCK_DIR := $(HELD_DIR)/parking_stuck
HELD_STUCK_RTL := $(HELD_STUCK_DIR)/rtl

.PHONY: held-swap-alone test-held-swap-alone

held-swap-alone:
	@scripts/held_swap.sh --rtl $(HELD_RTL) --out $(HELD_ALONE_DIR) --scenarios cascade --plusargs '+alone_fill'

test-held-swap-alone:
	@rm -rf $(HELD_STUCK_DIR)
	@mkdir -p $(HELD_STUCK_DIR)
	@cp -R $(HELD_RTL) $(HELD_STUCK_RTL)
	@sed -i 's/park_ready\[i\]  = lookahead_valid\[i\] & lookahead_held\[i\] & ~staged;/park_ready[i]  = 1'"'"'b0;/' $(HELD_STUCK_RTL)/scheduler.sv
	@grep -q "park_ready\[i\]  = 1'b0;" $(HELD_STUCK_RTL)/scheduler.sv || \
	    { echo "FAIL test-held-swap-alone: parking not turned off in the copy of $(HELD_RTL)"; exit 1; }
	@if scripts/held_swap.sh --rtl $(HELD_STUCK_RTL) --out $(HELD_STUCK_DIR)/runs --scenarios cascade --plusargs '+alone_fill' \
	        > $(HELD_STUCK_DIR)/runs.log 2>&1; then \
	    echo "FAIL test-held-swap-alone: the runs without parking passed"; exit 1; fi
	@runs=$$(ls $(HELD_STUCK_DIR)/runs/*_cascade_*.log 2>/dev/null | wc -l); \
	    filled=$$(grep -l 'ERROR .*fill: [0-9]* idle words in allocation 0 (destination 5' $(HELD_STUCK_DIR)/runs/*_cascade_*.log 2>/dev/null | wc -l); \
	    [ "$$runs" -eq 8 ] && [ "$$filled" -eq 8 ] || \
	    { echo "FAIL test-held-swap-alone: $$filled of $$runs runs failed on the fill of destination 5, 8 expected"; exit 1; }
	@echo "PASS test-held-swap-alone: every run without parking failed on the fill of the lone destination"


# ----------------------------------------------------------------------------
# Bench control of the removed-destination case
# ----------------------------------------------------------------------------
# The control of the bench's removed-destination case: the same pages and
# traffic with nothing kept, whose fill the case's is compared with.
BENCH_CONTROL_DIR := $(BUILD_DIR)/bench_control

bench-control:
	@scripts/run_bench.sh --verilator-only --out $(BENCH_CONTROL_DIR) \
	    --plusargs '+removed=control' single | tee $(BENCH_CONTROL_DIR).log
	@grep -q '^1 passed, 0 failed' $(BENCH_CONTROL_DIR).log
	@grep -q 'FIGURE removed_control_fill_pct' $(BENCH_CONTROL_DIR).log || \
	    { echo "FAIL bench-control: no FIGURE removed_control_fill_pct"; exit 1; }

.PHONY: bench-control

# ----------------------------------------------------------------------------
# Bench cases on bad copies
# ----------------------------------------------------------------------------
# The sign-off bench's single run must fail in both simulators on copies of
# rtl/ with faults of the parking condition. With lookahead entry 0 never
# parked, the second of two destinations that keep lengths while 12 is out
# of the map gets no early release (+held_pair). With queue position 0
# misread in entry 5's test, the length that 24 holds in entry 5 is parked
# when a cut walk restarts with 24 alone at that position, and its slot is
# released a second time (+held_restart). Each copy is made again on every
# run.
BENCH_BAD_DIR := $(BUILD_DIR)/bench_bad

# bench_bad NAME SED ERROR
define bench_bad
	@rm -rf $(BENCH_BAD_DIR)/$(1)
	@mkdir -p $(BENCH_BAD_DIR)/$(1)
	@cp -R rtl $(BENCH_BAD_DIR)/$(1)/rtl
	@sed -i -f $(2) $(BENCH_BAD_DIR)/$(1)/rtl/scheduler.sv
	@if cmp -s rtl/scheduler.sv $(BENCH_BAD_DIR)/$(1)/rtl/scheduler.sv; then \
	    echo "FAIL test-bench-$(1): $(2) changed nothing in the copy"; exit 1; fi
	@{ echo "-f tb/models/models.f"; sed 's#^rtl/#$(BENCH_BAD_DIR)/$(1)/rtl/#' rtl/files.f; \
	    echo tb/ds_mapper_model.sv; echo tb/ds_mapper_tb.sv; } > $(BENCH_BAD_DIR)/$(1)/bench.f
	@if scripts/run_bench.sh --design --files $(BENCH_BAD_DIR)/$(1)/bench.f --out $(BENCH_BAD_DIR)/$(1)/runs single \
	        > $(BENCH_BAD_DIR)/$(1)/runs.log 2>&1; then \
	    echo "FAIL test-bench-$(1): the single run passed on the copy"; exit 1; fi
	@runs=$$(ls $(BENCH_BAD_DIR)/$(1)/runs/*_test=single*.log 2>/dev/null | wc -l); \
	    caught=$$(grep -l 'ERROR .*$(3)' $(BENCH_BAD_DIR)/$(1)/runs/*_test=single*.log 2>/dev/null | wc -l); \
	    [ "$$runs" -eq 2 ] && [ "$$caught" -eq 2 ] || \
	    { echo "FAIL test-bench-$(1): $$caught of $$runs runs failed with '$(3)', 2 expected"; \
	      tail -3 $(BENCH_BAD_DIR)/$(1)/runs.log; exit 1; }
	@echo "PASS test-bench-$(1): both simulators failed the single run with '$(3)'"
endef

PARKING_ERROR := removed: destination 18 holds 3 frame slots after its allocation
RESTART_ERROR := destination 24: frame slots 5 above SLOTS

.PHONY: test-bench-parking test-bench-restart test-slot-loop

test-bench-parking:
	$(call bench_bad,parking,tests/cases/parking_entry0.sed,$(PARKING_ERROR))

test-bench-restart:
	$(call bench_bad,restart,tests/cases/parking_position0.sed,$(RESTART_ERROR))

# With the model's slot loop bound at zero, the single run's slot loop must
# fail where destination 5 stands in the middle and at the end of the map
# (allocations 1 and 2), at both delays. At the head of the map it loses no
# word behind the held frame-start word (Interface 3.2), so a bound of 0
# holds there.
SLOT_LOOP_DIR := $(BUILD_DIR)/slot_loop_zero

test-slot-loop:
	@rm -rf $(SLOT_LOOP_DIR)
	@mkdir -p $(SLOT_LOOP_DIR)
	@sed -f tests/cases/slot_loop_zero.sed tb/ds_mapper_model.sv > $(SLOT_LOOP_DIR)/ds_mapper_model.sv
	@if cmp -s tb/ds_mapper_model.sv $(SLOT_LOOP_DIR)/ds_mapper_model.sv; then \
	    echo "FAIL test-slot-loop: bound not lowered in the copy of the model"; exit 1; fi
	@{ echo "-f tb/models/models.f"; echo "-f rtl/files.f"; echo $(SLOT_LOOP_DIR)/ds_mapper_model.sv; \
	    echo tb/ds_mapper_tb.sv; } > $(SLOT_LOOP_DIR)/bench.f
	@if scripts/run_bench.sh --verilator-only --files $(SLOT_LOOP_DIR)/bench.f --out $(SLOT_LOOP_DIR)/runs \
	        --plusargs '+slot_loop=1 +errors_shown=400' single > $(SLOT_LOOP_DIR)/runs.log 2>&1; then \
	    echo "FAIL test-slot-loop: the slot loop passed with a bound of 0"; exit 1; fi
	@log=$(SLOT_LOOP_DIR)/runs/verilator_test=single.log; \
	    for allocation in 1 2; do for delay in 1 2; do \
	        grep -qE "ERROR .*slot loop: [0-9]+ idle words in frame [0-9]+ allocation $$allocation \(destination 5, 1200 words, 64-byte frames, credit-to-beat delay $$delay\)" $$log || \
	        { echo "FAIL test-slot-loop: no failure at allocation $$allocation, delay $$delay"; exit 1; }; \
	    done; done
	@echo "PASS test-slot-loop: the middle and end placements failed at both delays with a bound of 0"

# Release 2.3 returns a frame slot of destination 46 twice after a swap to a
# one-entry page, and the swap_one_entry run must fail on it in both
# simulators. That RTL is taken from the repository's history, so the check
# fails in a checkout without commit bbb6bd5.
SLOT_TWICE_RELEASE := bbb6bd5
SLOT_TWICE_DIR     := $(BUILD_DIR)/slot_twice
SLOT_TWICE_ERROR   := destination 46: frame slot [0-9]+ returned .* so a slot came back twice

.PHONY: test-bench-slot-twice

test-bench-slot-twice:
	@rm -rf $(SLOT_TWICE_DIR)
	@mkdir -p $(SLOT_TWICE_DIR)
	@git archive -o $(SLOT_TWICE_DIR)/rtl.tar $(SLOT_TWICE_RELEASE) rtl && tar -xf $(SLOT_TWICE_DIR)/rtl.tar -C $(SLOT_TWICE_DIR) || \
	    { echo "FAIL test-bench-slot-twice: no RTL of release 2.3 at commit $(SLOT_TWICE_RELEASE)"; exit 1; }
	@test -f $(SLOT_TWICE_DIR)/rtl/files.f || { echo "FAIL test-bench-slot-twice: commit $(SLOT_TWICE_RELEASE) has no rtl/files.f"; exit 1; }
	@{ echo "-f tb/models/models.f"; sed 's#^rtl/#$(SLOT_TWICE_DIR)/rtl/#' $(SLOT_TWICE_DIR)/rtl/files.f; \
	    echo tb/ds_mapper_model.sv; echo tb/ds_mapper_tb.sv; } > $(SLOT_TWICE_DIR)/bench.f
	@if scripts/run_bench.sh --design --files $(SLOT_TWICE_DIR)/bench.f --out $(SLOT_TWICE_DIR)/runs swap_one_entry \
	        > $(SLOT_TWICE_DIR)/runs.log 2>&1; then \
	    echo "FAIL test-bench-slot-twice: release 2.3's RTL passed the swap_one_entry run"; exit 1; fi
	@runs=$$(ls $(SLOT_TWICE_DIR)/runs/*_test=swap_one_entry*.log 2>/dev/null | wc -l); \
	    caught=$$(grep -lE 'ERROR .*$(SLOT_TWICE_ERROR)' $(SLOT_TWICE_DIR)/runs/*_test=swap_one_entry*.log 2>/dev/null | wc -l); \
	    [ "$$runs" -eq 2 ] && [ "$$caught" -eq 2 ] || \
	    { echo "FAIL test-bench-slot-twice: $$caught of $$runs runs failed on a frame slot returned twice, 2 expected"; \
	      tail -3 $(SLOT_TWICE_DIR)/runs.log; exit 1; }
	@echo "PASS test-bench-slot-twice: both simulators failed the swap_one_entry run on release 2.3's RTL with a frame slot returned twice"

# Release 2.4 lets the output queue run empty in allocation 0 of the frame
# after a walk that fec_frame_sync cuts, and the cut_walks run must fail on it
# at bench seed CUT_WALK_SEED in both simulators. That RTL is taken from the
# repository's history, so the check fails in a checkout without commit
# 1f037c4.
CUT_WALK_RELEASE := 1f037c4
CUT_WALK_SEED    := 7
CUT_WALK_DIR     := $(BUILD_DIR)/cut_walk
CUT_WALK_ERROR   := output_stage: output queue empty inside an allocation

.PHONY: test-bench-cut-walk

test-bench-cut-walk:
	@rm -rf $(CUT_WALK_DIR)
	@mkdir -p $(CUT_WALK_DIR)
	@git archive -o $(CUT_WALK_DIR)/rtl.tar $(CUT_WALK_RELEASE) rtl && tar -xf $(CUT_WALK_DIR)/rtl.tar -C $(CUT_WALK_DIR) || \
	    { echo "FAIL test-bench-cut-walk: no RTL of release 2.4 at commit $(CUT_WALK_RELEASE)"; exit 1; }
	@test -f $(CUT_WALK_DIR)/rtl/files.f || { echo "FAIL test-bench-cut-walk: commit $(CUT_WALK_RELEASE) has no rtl/files.f"; exit 1; }
	@{ echo "-f tb/models/models.f"; sed 's#^rtl/#$(CUT_WALK_DIR)/rtl/#' $(CUT_WALK_DIR)/rtl/files.f; \
	    echo tb/ds_mapper_model.sv; echo tb/ds_mapper_tb.sv; } > $(CUT_WALK_DIR)/bench.f
	@if scripts/run_bench.sh --design --files $(CUT_WALK_DIR)/bench.f --out $(CUT_WALK_DIR)/runs \
	        --plusargs '+seed=$(CUT_WALK_SEED)' cut_walks > $(CUT_WALK_DIR)/runs.log 2>&1; then \
	    echo "FAIL test-bench-cut-walk: release 2.4's RTL passed the cut_walks run at seed $(CUT_WALK_SEED)"; exit 1; fi
	@runs=0; caught=0; \
	    for log in $(CUT_WALK_DIR)/runs/*_test=cut_walks*.log; do \
	        [ -f "$$log" ] || continue; \
	        runs=$$((runs + 1)); \
	        grep -E '^ERROR|%Error' "$$log" | grep -q '$(CUT_WALK_ERROR)' && caught=$$((caught + 1)); \
	    done; \
	    [ "$$runs" -eq 2 ] && [ "$$caught" -eq 2 ] || \
	    { echo "FAIL test-bench-cut-walk: $$caught of $$runs runs failed on the output queue running empty, 2 expected"; \
	      tail -3 $(CUT_WALK_DIR)/runs.log; exit 1; }
	@echo "PASS test-bench-cut-walk: both simulators failed the cut_walks run at seed $(CUT_WALK_SEED) on release 2.4's RTL with the output queue empty inside an allocation"

# Mutant 23 of the sign-off draw skips the length read of a cut walk's
# restart whenever the last request's destination and slot match entry 0,
# valid or not. The frame-start piece is then a 4-word fill, and the
# cut_restart case must fail on it in Verilator. The event-driven simulator
# draws other maps at the same seed and meets no such restart, so it is not
# run. The copy is made again on every run.
MUTANT_BENCH_DIR := $(BUILD_DIR)/bench_mutants
MUTANT_23_DIR    := $(MUTANT_BENCH_DIR)/23
MUTANT_23_ERROR  := frame start: destination [0-9]+ had a frame closed before fec_frame_sync

.PHONY: test-bench-mutant-23

test-bench-mutant-23:
	@rm -rf $(MUTANT_23_DIR)
	@mkdir -p $(MUTANT_23_DIR)
	@cp -R rtl $(MUTANT_23_DIR)/rtl
	@sed -i -f tests/mutants/m23_restart_request.sed $(MUTANT_23_DIR)/rtl/scheduler.sv
	@if cmp -s rtl/scheduler.sv $(MUTANT_23_DIR)/rtl/scheduler.sv; then \
	    echo "FAIL test-bench-mutant-23: tests/mutants/m23_restart_request.sed changed nothing in the copy"; exit 1; fi
	@{ echo "-f tb/models/models.f"; sed 's#^rtl/#$(MUTANT_23_DIR)/rtl/#' rtl/files.f; \
	    echo tb/ds_mapper_model.sv; echo tb/ds_mapper_tb.sv; } > $(MUTANT_23_DIR)/bench.f
	@if scripts/run_bench.sh --verilator-only --design --files $(MUTANT_23_DIR)/bench.f --out $(MUTANT_23_DIR)/runs cut_restart \
	        > $(MUTANT_23_DIR)/runs.log 2>&1; then \
	    echo "FAIL test-bench-mutant-23: the cut_restart run passed on the copy"; exit 1; fi
	@runs=$$(ls $(MUTANT_23_DIR)/runs/*_test=cut_restart*.log 2>/dev/null | wc -l); \
	    caught=$$(grep -lE 'ERROR .*$(MUTANT_23_ERROR)' $(MUTANT_23_DIR)/runs/*_test=cut_restart*.log 2>/dev/null | wc -l); \
	    [ "$$runs" -eq 1 ] && [ "$$caught" -eq 1 ] || \
	    { echo "FAIL test-bench-mutant-23: $$caught of $$runs runs failed on an idle word after the frame-start word, 1 expected"; \
	      tail -3 $(MUTANT_23_DIR)/runs.log; exit 1; }
	@echo "PASS test-bench-mutant-23: Verilator failed the cut_restart run with an idle word after the frame-start word"

# ----------------------------------------------------------------------------
# 48-destination build
# ----------------------------------------------------------------------------
# The bench passes no parameter to the block, so the build takes a copy of the
# RTL top whose NUM_DEST default is 48, and the bench's own NUM_DEST from the
# file list.
DEST48_DIR   := $(BUILD_DIR)/dest48
DEST48_FILES := $(DEST48_DIR)/bench.f

.PHONY: bench-dest48 fill-long test-fill-long

$(DEST48_FILES): rtl/ds_mapper.sv $(RTL_LIST) tb/bench.f FORCE
	@mkdir -p $(DEST48_DIR)
	@sed -e 's/^\(  parameter int NUM_DEST = \)64$$/\148/' rtl/ds_mapper.sv > $(DEST48_DIR)/ds_mapper.sv
	@grep -q '^  parameter int NUM_DEST = 48$$' $(DEST48_DIR)/ds_mapper.sv || \
	    { echo "FAIL dest48: no NUM_DEST default of 64 in rtl/ds_mapper.sv"; exit 1; }
	@{ echo '-GNUM_DEST=48'; \
	   grep -v '^rtl/ds_mapper.sv$$' tb/bench.f | grep -v '^-f rtl/files.f$$'; \
	   grep -v '^rtl/ds_mapper.sv$$' $(RTL_LIST); \
	   echo '$(abspath $(DEST48_DIR))/ds_mapper.sv'; } > $@.new
	@grep -q '^-f rtl/files.f$$' tb/bench.f || { echo "FAIL dest48: tb/bench.f does not list rtl/files.f"; exit 1; }
	@mv $@.new $@

# The design list at NUM_DEST 48 in both simulators
bench-dest48: $(DEST48_FILES)
	@scripts/run_bench.sh --design --files $(DEST48_FILES) --out $(DEST48_DIR)/runs

# ----------------------------------------------------------------------------
# Fill with long allocations
# ----------------------------------------------------------------------------
# The fill_long run at NUM_DEST 64 and 48, in both simulators. With every
# allocation held to being filled whole, the run must fail on an idle word.
FILL_LONG_DIR   := $(BUILD_DIR)/fill_long
FILL_LONG_ERROR := fill_long: idle word at offset

fill-long: $(DEST48_FILES)
	@scripts/run_bench.sh --design --out $(FILL_LONG_DIR)/dest64 fill_long
	@scripts/run_bench.sh --design --files $(DEST48_FILES) --out $(FILL_LONG_DIR)/dest48 fill_long

test-fill-long:
	@rm -rf $(FILL_LONG_DIR)/whole
	@mkdir -p $(FILL_LONG_DIR)/whole
	@if scripts/run_bench.sh --verilator-only --design --out $(FILL_LONG_DIR)/whole --plusargs '+filled_whole=1' \
	        fill_long > $(FILL_LONG_DIR)/whole.log 2>&1; then \
	    echo "FAIL test-fill-long: the run passed with every allocation held to being filled whole"; exit 1; fi
	@log=$(FILL_LONG_DIR)/whole/verilator_test=fill_long.log; \
	    grep -q 'ERROR .*$(FILL_LONG_ERROR)' $$log || \
	    { echo "FAIL test-fill-long: no failure on an idle word in $$log"; tail -3 $(FILL_LONG_DIR)/whole.log; exit 1; }; \
	    echo "$$(grep -m 1 'BENCH FAIL' $$log), the first: $$(grep -m 1 'ERROR .*$(FILL_LONG_ERROR)' $$log)"
	@echo "PASS test-fill-long: the run failed with every allocation held to being filled whole"

# ----------------------------------------------------------------------------
# Fill with long allocations at many seeds
# ----------------------------------------------------------------------------
# fill_long with 9 measured frames at bench seeds 1 to FILL_SEEDS, in
# Verilator at NUM_DEST 48 and 64, on FILL_RTL (a folder laid out like rtl/,
# or a commit) and on release 2.3's RTL from the repository's history. At 48
# no run may leave an idle word inside an allocation, and at 64 no run may
# leave more than release 2.3 at its seed. Release 2.4's RTL must fail it.
FILL_SEEDS          ?= 24
FILL_RTL            ?= rtl
FILL_SEEDS_RELEASE  := bbb6bd5
FILL_SEEDS_BAD      := 1f037c4
FILL_SEEDS_DIR      := $(BUILD_DIR)/fill_long_seeds
FILL_SEEDS_CAUGHT   := ^FAIL fill-long-seeds: NUM_DEST (48 seed [0-9]+: [0-9]+ idle words inside allocations|64 seed [0-9]+: ([0-9]+ idle words|fill [0-9.]+ %) on .*, (more than|below) )
FILL_SEEDS_VERDICT  := ^FAIL fill-long-seeds: [0-9]+ checks failed on

.PHONY: fill-long-seeds test-fill-long-seeds

fill-long-seeds:
	@scripts/fill_long_seeds.sh $(FILL_SEEDS) $(FILL_RTL) $(FILL_SEEDS_RELEASE) $(FILL_SEEDS_DIR)/check

test-fill-long-seeds:
	@rm -rf $(FILL_SEEDS_DIR)/bad $(FILL_SEEDS_DIR)/bad.log
	@mkdir -p $(FILL_SEEDS_DIR)
	@if scripts/fill_long_seeds.sh $(FILL_SEEDS) $(FILL_SEEDS_BAD) $(FILL_SEEDS_RELEASE) $(FILL_SEEDS_DIR)/bad \
	        > $(FILL_SEEDS_DIR)/bad.log 2>&1; then \
	    echo "FAIL test-fill-long-seeds: release 2.4's RTL passed"; exit 1; fi
	@log=$(FILL_SEEDS_DIR)/bad.log; \
	    caught=$$(grep -cE '$(FILL_SEEDS_CAUGHT)' $$log); \
	    other=$$(grep '^FAIL' $$log | grep -vE '$(FILL_SEEDS_CAUGHT)' | grep -vcE '$(FILL_SEEDS_VERDICT)'); \
	    [ "$$caught" -gt 0 ] && [ "$$other" -eq 0 ] && grep -qE '$(FILL_SEEDS_VERDICT)' $$log || \
	    { echo "FAIL test-fill-long-seeds: $$caught failures on idle words and $$other others in $$log"; \
	      grep '^FAIL' $$log | head -5; exit 1; }; \
	    echo "$$caught runs failed on idle words, $$(grep -cE '^FAIL fill-long-seeds: NUM_DEST 48 ' $$log) at NUM_DEST 48 and $$(grep -cE '^FAIL fill-long-seeds: NUM_DEST 64 ' $$log) at 64"; \
	    grep '^FIGURE' $$log
	@echo "PASS test-fill-long-seeds: release 2.4's RTL failed on idle words inside allocations"

# ----------------------------------------------------------------------------
# ID register cases on bad copies
# ----------------------------------------------------------------------------
# With a model that expects metal revision 0xF, the ID reads of the workload
# run (under load) and of the apb run (after the first rst_n) must fail in
# both simulators. With a copy of rtl/ whose ID writes end without PSLVERR,
# the apb run must fail in both simulators on the write of ones. Each copy is
# made again on every run.
ID_BAD_DIR     := $(BUILD_DIR)/bench_id
ID_LOAD_ERROR  := ID read under load: 5d4d4040 (pslverr 0), expected 5d4d404f
ID_RESET_ERROR := ID read after the first rst_n: 5d4d4040 (pslverr 0), expected 5d4d404f
ID_WRITE_ERROR := APB write 018: pslverr 0, expected 1

# $(call id_caught,LOG_PATTERN,ERROR): exit 1 unless both simulators' logs hold the error
id_caught = runs=$$(ls $(1) 2>/dev/null | wc -l); \
    caught=$$(grep -lF 'ERROR' $(1) 2>/dev/null | xargs -r grep -lF '$(2)' | wc -l); \
    [ "$$runs" -eq 2 ] && [ "$$caught" -eq 2 ] || \
    { echo "FAIL test-bench-id: $$caught of $$runs runs failed with '$(2)', 2 expected"; exit 1; }

.PHONY: test-bench-id

test-bench-id:
	@rm -rf $(ID_BAD_DIR)
	@mkdir -p $(ID_BAD_DIR)/revision $(ID_BAD_DIR)/write
	@sed -f tests/cases/id_metal_revision.sed tb/ds_mapper_model.sv > $(ID_BAD_DIR)/revision/ds_mapper_model.sv
	@if cmp -s tb/ds_mapper_model.sv $(ID_BAD_DIR)/revision/ds_mapper_model.sv; then \
	    echo "FAIL test-bench-id: metal revision not changed in the copy of the model"; exit 1; fi
	@{ echo "-f tb/models/models.f"; echo "-f rtl/files.f"; echo $(ID_BAD_DIR)/revision/ds_mapper_model.sv; \
	    echo tb/ds_mapper_tb.sv; } > $(ID_BAD_DIR)/revision/bench.f
	@if scripts/run_bench.sh --design --files $(ID_BAD_DIR)/revision/bench.f --out $(ID_BAD_DIR)/revision/runs \
	        workload apb > $(ID_BAD_DIR)/revision/runs.log 2>&1; then \
	    echo "FAIL test-bench-id: the workload and apb runs passed with metal revision 0xF expected"; exit 1; fi
	@$(call id_caught,$(ID_BAD_DIR)/revision/runs/*_test=workload.log,$(ID_LOAD_ERROR))
	@$(call id_caught,$(ID_BAD_DIR)/revision/runs/*_test=apb*.log,$(ID_RESET_ERROR))
	@echo "PASS test-bench-id: both simulators failed the workload and apb runs with metal revision 0xF expected"
	@cp -R rtl $(ID_BAD_DIR)/write/rtl
	@sed -i -f tests/cases/id_write_accepted.sed $(ID_BAD_DIR)/write/rtl/apb_regs.sv
	@if cmp -s rtl/apb_regs.sv $(ID_BAD_DIR)/write/rtl/apb_regs.sv; then \
	    echo "FAIL test-bench-id: ID writes not changed in the copy of rtl/"; exit 1; fi
	@{ echo "-f tb/models/models.f"; sed 's#^rtl/#$(ID_BAD_DIR)/write/rtl/#' rtl/files.f; \
	    echo tb/ds_mapper_model.sv; echo tb/ds_mapper_tb.sv; } > $(ID_BAD_DIR)/write/bench.f
	@if scripts/run_bench.sh --design --files $(ID_BAD_DIR)/write/bench.f --out $(ID_BAD_DIR)/write/runs apb \
	        > $(ID_BAD_DIR)/write/runs.log 2>&1; then \
	    echo "FAIL test-bench-id: the apb run passed with ID writes accepted"; exit 1; fi
	@$(call id_caught,$(ID_BAD_DIR)/write/runs/*_test=apb*.log,$(ID_WRITE_ERROR))
	@echo "PASS test-bench-id: both simulators failed the apb run with ID writes accepted"

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------
# The survivor of the sign-off draw that an earlier release proved, 7, must
# be proved equal to rtl/ from reset. On the RTL since release 2.4 it is found
# different, so this target fails, a listed miss. Survivors 23 and 92 are
# found different and stay open without a proof. Each proof runs on the
# unit that holds it, with every output of the unit compared in every cycle.
# An entry is NUMBER:PROVER:SCOPE:FILE:CHANGE:BUDGET_SECONDS. The
# equivalence checker gave no answer on two scheduler mutants in 900 s, so
# Yosys and ABC prove the scheduler's survivors, with the budget for each of
# their two steps (proof, then a bounded search for a difference). Outside
# CI.
MUTANT_PROOF_DIR := $(BUILD_DIR)/mutant_proofs
MUTANT_PROOFS    := 7:abc:scheduler:rtl/scheduler_context.sv:tests/mutants/m07_context_reset.sed:1800

# Mutants that the bench catches, each of which must be found different
MUTANT_CAUGHT    := 90:abc:scheduler:rtl/scheduler.sv:tests/mutants/m90_plan_page.sed:1800 \
                    107:checker:apb_regs:rtl/apb_regs.sv:tests/mutants/m107_command_write.sed:600

# $(call mutant_prove,PROVER,SCOPE,FILE,CHANGE,WORK_DIR,BUDGET_SECONDS)
mutant_prove = if [ $(1) = checker ]; then $(call mutant_equivalence,$(2),$(3),$(4),$(5),$(6)); \
               else PROOF_LIMIT=$(6) scripts/mutant_proof.sh $(2) $(3) $(4) $(5); fi

# $(call mutant_table,ENTRIES,OUT_DIR): one line a mutant, exit 1 unless each
# ended as MUTANT_EXPECT names
define mutant_table
( mkdir -p $(2); failed=0; \
for entry in $(1); do \
    set -- $$(echo $$entry | tr : ' '); \
    start=$$(date +%s); \
    ( $(call mutant_prove,$$2,$$3,$$4,$$5,$(2)/$$1,$$6) ) > $(2)/$$1.log 2>&1; \
    status=$$?; seconds=$$(( $$(date +%s) - start )); \
    case $$status in \
        0) verdict=proved ;; \
        1) verdict=differs ;; \
        2) verdict=undecided ;; \
        *) verdict="not run" ;; \
    esac; \
    printf '%-10s %-8s %-10s %-10s exit %s, %s s of %s, %s.log\n' "mutant $$1" $$2 $$3 "$$verdict" $$status $$seconds $$6 $(2)/$$1; \
    [ "$$verdict" = "$$MUTANT_EXPECT" ] || failed=1; \
done; \
exit $$failed )
endef

.PHONY: mutant-proofs test-mutant-proofs

mutant-proofs:
	@MUTANT_EXPECT=proved; $(call mutant_table,$(MUTANT_PROOFS),$(MUTANT_PROOF_DIR)) || \
	    { echo "FAIL mutant-proofs: not every listed mutant is proved equal"; exit 1; }
	@echo "PASS mutant-proofs: every listed mutant is proved equal to the RTL"

test-mutant-proofs:
	@MUTANT_EXPECT=differs; $(call mutant_table,$(MUTANT_CAUGHT),$(MUTANT_PROOF_DIR)/caught) || \
	    { echo "FAIL test-mutant-proofs: a caught mutant was not found different"; exit 1; }
	@echo "PASS test-mutant-proofs: every caught mutant was found different"
