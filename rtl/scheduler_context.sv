// ----------------------------------------------------------------------------
// scheduler_context.sv  Per-destination read context registers
// ----------------------------------------------------------------------------
module scheduler_context #(
  parameter int NUM_DEST = 64,
  parameter int WIDTH    = 38,
  parameter int PARKED_W = 12,
  parameter int VIEWS    = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   write_valid,
  input  logic [5:0]             write_dest,
  input  logic [WIDTH-1:0]       write_data,
  input  logic                   park_valid,
  input  logic [5:0]             park_dest,
  input  logic [PARKED_W-1:0]    park_data,
  input  logic [5:0]             read_dest,
  output logic [WIDTH-1:0]       read_data,
  input  logic [VIEWS*6-1:0]     view_dest,
  output logic [VIEWS*WIDTH-1:0] view_data
);

  logic [WIDTH-1:0] context_entry [NUM_DEST];

  always_ff @(posedge clk) begin
    for (int d = 0; d < NUM_DEST; d++) begin
      if (rst) begin
        context_entry[d] <= '0;
      end else if (write_valid && write_dest == 6'(d)) begin
        context_entry[d] <= write_data;
      end else if (park_valid && park_dest == 6'(d)) begin
        context_entry[d][WIDTH-1 -: PARKED_W] <= park_data;
      end
    end
  end

  // Destinations above NUM_DEST are refused by the map checks.
  assign read_data = ({1'b0, read_dest} < 7'(NUM_DEST)) ? context_entry[read_dest] : '0;

  for (genvar v = 0; v < VIEWS; v++) begin : gen_view
    logic [5:0] dest;

    assign dest                        = view_dest[6*v +: 6];
    assign view_data[WIDTH*v +: WIDTH] = ({1'b0, dest} < 7'(NUM_DEST)) ? context_entry[dest] : '0;
  end

endmodule
