# ----------------------------------------------------------------------------
# load.tcl  Libraries, corners and stage checkpoints
# ----------------------------------------------------------------------------

set flow_dir   [file dirname [file normalize [info script]]]
set build_dir  $::env(BUILD_DIR)
set sdc_file   $::env(SDC_FILE)
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef_dir/$queue_master.lef
read_lef $lef_dir/$small_master.lef

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# The memories have a typical view only; every corner reads it. A script that
# times one corner a session sets timing_corners before it sources this file.
if {![info exists timing_corners]} {
    set timing_corners {slow SS fast FF}
}
define_corners {*}[dict keys $timing_corners]
foreach {corner process} $timing_corners {
    foreach vt {R L} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${process}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $lib_dir/$queue_master.lib
    read_liberty -corner $corner $lib_dir/$small_master.lib
}

# ----------------------------------------------------------------------------
# Stage checkpoints
# ----------------------------------------------------------------------------
proc stage_file {stage name} {
    return [file join $::build_dir $stage $name]
}

proc read_stage {stage} {
    read_db [stage_file $stage $::design.odb]
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
}

proc write_stage {stage} {
    file mkdir [file join $::build_dir $stage]
    write_db [stage_file $stage $::design.odb]
}
