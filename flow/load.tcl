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

# Port budgets count from the register nearest the mean clock arrival, picked
# when the constraints are read. Read before any wire was estimated, the pick
# lay up to 10 ps ahead of the mean, and hold repair put delay cells on the
# east inputs. A stage therefore reads them again on its wires, and then times
# the wires again, because a load set after them is timed wrongly.
proc read_constraints_on_wires {wires} {
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    uplevel 1 $wires
}

proc write_stage {stage} {
    file mkdir [file join $::build_dir $stage]
    write_db [stage_file $stage $::design.odb]
}
