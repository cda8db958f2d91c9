# ----------------------------------------------------------------------------
# Makefile  ds_mapper synthesis and layout through placement
# ----------------------------------------------------------------------------
include tools/tools.mk

BUILD_DIR  ?= build
RTL_LIST   ?= rtl/files.f
THREADS    ?= 8
SDC_FUNC   := constraints/ds_mapper_func.sdc
SDC_SHIFT  := constraints/ds_mapper_shift.sdc
NETLIST    := $(BUILD_DIR)/synth/ds_mapper.v
FLOW_BASE  := flow/config.tcl flow/load.tcl

RTL_FILES   = $(shell sed -e 's://.*::' -e 's:\#.*::' $(RTL_LIST) 2>/dev/null)

export BUILD_DIR NETLIST
export SDC_FILE := $(SDC_FUNC)

.PHONY: all synth floorplan scan_swap pdn global_place scan_stitch place \
        check-stages check-floorplan check-floorplan-placed test-floorplan-check count ci-flow clean FORCE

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
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk

$(BUILD_DIR)/synth/inputs.sha256: FORCE
	@$(call refresh,$@,$(SYNTH_INPUTS))

$(NETLIST): $(BUILD_DIR)/synth/inputs.sha256
	@echo "== synth"
	@$(call synthesize,$(RTL_LIST),$(SDC_FUNC),$(BUILD_DIR)/synth) > $(BUILD_DIR)/synth/synth.log 2>&1 || \
	    { tail -20 $(BUILD_DIR)/synth/synth.log; exit 1; }
	@! grep -E '$(synth_log_faults)' $(BUILD_DIR)/synth/synth.log

synth: $(NETLIST)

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

$(1): $(BUILD_DIR)/$(1)/ds_mapper.odb
endef

STAGE_DB = $(BUILD_DIR)/$(1)/ds_mapper.odb

$(eval $(call stage,floorplan,$(NETLIST) flow/floorplan.tcl $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,scan_swap,$(call STAGE_DB,floorplan) flow/scan_swap.tcl $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,pdn,$(call STAGE_DB,scan_swap) flow/pdn.tcl $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,global_place,$(call STAGE_DB,pdn) flow/global_place.tcl $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,scan_stitch,$(call STAGE_DB,global_place) flow/scan_stitch.tcl $(FLOW_BASE) $(SDC_FUNC)))
$(eval $(call stage,detail_place,$(call STAGE_DB,scan_stitch) flow/detail_place.tcl $(FLOW_BASE) $(SDC_FUNC)))

place: detail_place check-floorplan-placed count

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
	@for fault in 'is R0, not MY' 'M2-M8' 'no placement keep-out' 'chain 3'; do \
	    grep -q -- "$$fault" $(BUILD_DIR)/checks/floorplan_broken.log || \
	        { echo "FAIL test-floorplan-check: no report of '$$fault'"; exit 1; }; \
	done
	@echo "PASS test-floorplan-check: the broken case failed on each of its faults"

count: $(call STAGE_DB,detail_place)
	@COUNT_DB=$< $(call layout,scripts/count_instances.tcl) 2>&1 | tee $(BUILD_DIR)/detail_place/count.rpt | \
	    sed -n '/^item/,$$p'

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-flow: scan_stitch check-stages check-floorplan test-floorplan-check

clean:
	rm -rf $(addprefix $(BUILD_DIR)/,synth floorplan scan_swap pdn global_place scan_stitch detail_place checks)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	scripts/ci.sh
