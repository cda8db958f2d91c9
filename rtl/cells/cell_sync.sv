// ----------------------------------------------------------------------------
// cell_sync.sv  Two-flop synchronizer for level signals
// ----------------------------------------------------------------------------
module cell_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The flops have inverting outputs, so the second stage restores polarity.
  logic [WIDTH-1:0] first_n;

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    DFFHQNx1_ASAP7_75t_R u_first (
      .CLK (clk),
      .D   (d[i]),
      .QN  (first_n[i])
    );

    DFFHQNx1_ASAP7_75t_R u_second (
      .CLK (clk),
      .D   (first_n[i]),
      .QN  (q[i])
    );
  end

endmodule
