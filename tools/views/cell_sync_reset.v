// ----------------------------------------------------------------------------
// cell_sync_reset.v  The reset synchronizer as cells, for the proof's stages
// ----------------------------------------------------------------------------
// Synthesis writes its inner stages with the synchronizer as a black box;
// equivalence.sh adds this module to each stage that instantiates it.
module cell_sync_reset (clk, rst_n_async, q_n);
  input clk;
  input rst_n_async;
  output q_n;
  wire first_n;
  DFFASRHQNx1_ASAP7_75t_R u_first (.CLK(clk), .D(1'b1), .RESETN(rst_n_async), .SETN(1'b1), .QN(first_n));
  DFFASRHQNx1_ASAP7_75t_R u_second (.CLK(clk), .D(first_n), .RESETN(1'b1), .SETN(rst_n_async), .QN(q_n));
endmodule
