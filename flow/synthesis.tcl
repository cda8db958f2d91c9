# ----------------------------------------------------------------------------
# synthesis.tcl  Synthesis settings: register clock gates
# ----------------------------------------------------------------------------
# Synthesis turns register enables into clock gates (Specification, section
# 2.4). The registers below keep their enable multiplexers.

set clock_gating      1
set clock_gate_cell   ICGx2_ASAP7_75t_R

# The east output registers load on every registered take, which is high in
# every cycle of the workload; a gate would save nothing there and would put
# the east registers a clock level behind the others. The take, frame-sync and
# queue pointer registers and the take counters share that enable or load
# every cycle.
set ungated_registers {
    u_output_stage.fec_data*
    u_output_stage.fec_word_type*
    u_output_stage.take_registered*
    u_output_stage.sync_registered*
    u_output_stage.sync_held*
    u_output_stage.frame_sync_div4*
    u_output_stage.queue_read_ptr*
    u_output_stage.queue_write_ptr*
    u_output_stage.half_select*
    u_output_stage.taken_words*
    u_output_stage.open_fill*
}
