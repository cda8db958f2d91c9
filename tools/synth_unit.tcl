# ----------------------------------------------------------------------------
# synth_unit.tcl  One unit synthesized alone with gatesyn
# ----------------------------------------------------------------------------
lassign $argv file_list top period_ps out_dir

set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Libraries and release settings
# ----------------------------------------------------------------------------
foreach vt {R L} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {(//|#).*$} $line ""]]
    if {$line eq ""} continue
    lappend sources $line
}
close $handle
read_rtl -top $top {*}$sources

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

# ----------------------------------------------------------------------------
# Clock of the unit's own domain, no port budgets
# ----------------------------------------------------------------------------
file mkdir $out_dir
set handle [open $out_dir/unit.sdc w]
puts $handle "create_clock -name clk -period $period_ps \[get_ports clk\]"
close $handle
read_sdc $out_dir/unit.sdc
synthesize

write_netlist -flat $out_dir/$top.v
report_results > $out_dir/results.rpt
report_design_area > $out_dir/area.rpt
