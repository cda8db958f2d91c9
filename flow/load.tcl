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

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Repair sees a register or memory only where the clock reaches it. A clock
# gate that the timer does not pass leaves every sink behind it untimed
# without a word, so a stage that repairs in one clock stops on such a sink.
proc require_clock_arrivals {stage clock} {
    set scene [lindex $::timing_corners 0]
    set sinks 0
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![$master isSequential]} continue
        if {[string match $::clock_gate_pattern [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            incr sinks
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            sta::redirect_string_begin
            set status [catch { report_arrival -scene $scene $pin } message]
            set text [sta::redirect_string_end]
            if {$status} {
                error "$stage: no arrival report at [get_full_name $pin]: $message"
            }
            if {![regexp "\\($clock \\^\\) r \[-0-9.\]+" $text]} {
                lappend missing [string map {\\ ""} [$inst getName]]
            }
        }
    }
    if {$sinks == 0} {
        error "$stage: no register or memory found"
    }
    if {[llength $missing]} {
        puts "$stage: FAIL [llength $missing] of $sinks registers and memories have no rising $clock arrival,\
            first [join [lrange $missing 0 2] {, }]"
        error "$stage: [llength $missing] registers and memories without $clock"
    }
    puts "$stage: $clock arrives at all $sinks registers and memories"
}
