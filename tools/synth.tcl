# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of ds_mapper with gatesyn
# ----------------------------------------------------------------------------
lassign $argv file_list sdc_file out_dir settings_file

set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set lef_dir     $platform/lef
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set view_dir    [file join [file dirname [file normalize [info script]]] views]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The flow's synthesis settings turn clock gating on and name the gate cell
# and the registers that keep their multiplexers. Without them nothing is
# gated.
set clock_gating 0
if {$settings_file ne ""} {
    source $settings_file
}
# The ungated reference (SYNTH_REFERENCE=1) is the same build with gating off
# but the views kept: the equivalence proof steps from the RTL to it and from
# it to the gated netlist, register by register.
set views $clock_gating
if {[info exists ::env(SYNTH_REFERENCE)] && $::env(SYNTH_REFERENCE)} {
    set clock_gating 0
}
file mkdir $out_dir
file delete -force [file join $out_dir views.v] [file join $out_dir ds_mapper.v]
if {![info exists ::env(SYNTH_REFERENCE)] || !$::env(SYNTH_REFERENCE)} {
    file delete -force [file join $out_dir ungated]
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the units (ps, fF). Memories come last.
foreach vt {R L} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
if {$views} {
    read_liberty $view_dir/cell_sync_reset.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to a cell that the
# scan swap can replace. Scan flops come only from the RTL, and clock gates
# from the RTL or, with gating on, the one gate cell of the settings.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
if {$clock_gating} {
    unset_dont_use $clock_gate_cell
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    lappend sources $line
}
close $handle

# With gating on, the clock multiplexers are read as buffers and the reset
# synchronizers as black boxes (see views/); expand_views.py writes their
# cells back into the netlist.
if {$views} {
    set read {}
    foreach source $sources {
        switch -glob -- $source {
            */cell_clock_mux.sv  { lappend read $view_dir/cell_clock_mux.sv }
            */cell_sync_reset.sv { }
            default              { lappend read $source }
        }
    }
    if {[llength $read] != [llength $sources] - 1} {
        error "synth: the file list lacks the clock multiplexer or the reset synchronizer"
    }
    set sources $read
}
read_rtl -top ds_mapper {*}$sources

# ----------------------------------------------------------------------------
# Register rules
# ----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc_file
if {$clock_gating} {
    set_clock_gating -cells $clock_gate_cell -except $ungated_registers
}
# High effort keeps the better of two builds, which keeps the netlist inside
# the outline's utilization band. Unknown values are kept at every step, as
# at the default effort, for the equivalence proofs.
synthesize -effort high -unknowns keep -stages [file join $out_dir stages]
if {$views} {
    write_hints [file join $out_dir stages]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist -flat [file join $out_dir [expr {$views ? "views.v" : "ds_mapper.v"}]]
write_register_record -flat $out_dir/registers.txt
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
