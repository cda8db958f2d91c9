# ----------------------------------------------------------------------------
# synth.tcl  Synthesis of ds_mapper with gatesyn
# ----------------------------------------------------------------------------
lassign $argv file_list sdc_file out_dir

set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM
set lef_dir     $platform/lef
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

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
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_256x32.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_256x32.lef

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to a cell that the
# scan swap can replace. Scan flops and clock gates come only from the RTL.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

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
synthesize -stages [file join $out_dir stages]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
file mkdir $out_dir
write_netlist -flat $out_dir/ds_mapper.v
report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
