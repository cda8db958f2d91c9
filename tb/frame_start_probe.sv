`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// frame_start_probe.sv  Frame-start timing of destination 5's first credit
// ----------------------------------------------------------------------------

// Bound into the bench for run records only. tb/bench.f does not list it.
// Each line is printed at the next fec_frame_sync and covers the frame
// before it. The arrival is the cycle the frame-start word would be on
// fec_data if the output stage did not hold it.
module frame_start_probe;
  longint cycle = 0;
  longint t_sync = -1, t_arrival = -1, t_start = -1, t_credit = -1, t_beat = -1;
  int     credit_frame_bit = 0, position = -1, first_idle = -1;
  bit     armed = 0;

  always @(posedge ds_mapper_tb.clk_core) begin
    cycle <= cycle + 1;
    if (ds_mapper_tb.fec_frame_sync === 1'b1) begin
      if (armed)
        $display("PROBE t=%0t sync_to_arrival=%0d sync_to_start=%0d credit_rel_start=%0d credit_frame=%0d beat_rel_credit=%0d first_idle_position=%0d",
                 $realtime, t_arrival < 0 ? -1 : t_arrival - t_sync, t_start < 0 ? -1 : t_start - t_sync,
                 (t_credit < 0 || t_start < 0) ? 999 : t_credit - t_start, credit_frame_bit,
                 (t_beat < 0 || t_credit < 0) ? -1 : t_beat - t_credit, first_idle);
      armed = 1; t_sync = cycle; t_arrival = -1; t_start = -1; t_credit = -1; t_beat = -1;
      position = -1; first_idle = -1;
    end
    if (armed && t_arrival < 0 && !ds_mapper_tb.dut.u_output_stage.queue_empty
        && ds_mapper_tb.dut.u_output_stage.head_type == 2'd3)
      t_arrival = cycle + 1;
    if (armed && t_start < 0 && ds_mapper_tb.fec_word_type == 2'd3) begin
      t_start = cycle; position = 0;
    end else if (t_start >= 0 && ds_mapper_tb.fec_take === 1'b1) begin
      position = position + 1;
      if (first_idle < 0 && ds_mapper_tb.fec_word_type == 2'd0)
        first_idle = position;
    end
    if (armed && t_credit < 0 && ds_mapper_tb.credit_valid === 1'b1 && ds_mapper_tb.credit_dest == 6'd5) begin
      t_credit = cycle; credit_frame_bit = ds_mapper_tb.credit_frame;
    end
    if (t_credit >= 0 && t_beat < 0 && ds_mapper_tb.s_axis_tvalid === 1'b1 && ds_mapper_tb.s_axis_tready === 1'b1
        && ds_mapper_tb.s_axis_tdest == 6'd5)
      t_beat = cycle;
  end
endmodule

bind ds_mapper_tb frame_start_probe u_probe ();
