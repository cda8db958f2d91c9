// ----------------------------------------------------------------------------
// cell_sync_reset.sv  Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module cell_sync_reset (
  input  logic clk,
  input  logic rst_n_async,
  output logic q_n
);

  // The first flop is cleared and the second one set, so the inverting
  // outputs give an active-low release without an inverter between them.
  logic first_n;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_async),
    .SETN   (1'b1),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (1'b1),
    .SETN   (rst_n_async),
    .QN     (q_n)
  );

endmodule
