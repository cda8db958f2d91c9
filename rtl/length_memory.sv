// ----------------------------------------------------------------------------
// length_memory.sv  Frame length store with slot plan
// ----------------------------------------------------------------------------
module length_memory (
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        rst_core,
  input  logic        rst_div2,
  input  logic        div2_edge_next,
  input  logic        div4_edge_next,

  input  logic        lw_valid,
  input  logic [7:0]  lw_slot,
  input  logic [14:0] lw_data,

  input  logic        lr_valid,
  input  logic [7:0]  lr_slot,
  output logic [14:0] lr_data
);

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------
  logic        write_valid;
  logic [7:0]  write_slot;
  logic [14:0] write_data;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= lw_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    write_slot <= lw_slot;
    write_data <= lw_data;
  end

  // --------------------------------------------------------------------------
  // Macro slots (clk_core)
  // --------------------------------------------------------------------------
  // Writes use the core edges that are clk_div2 edges. The read request is a
  // clk_div4 register of the scheduler; it is loaded at the clk_div2 edge in
  // the middle of its clk_div4 cycle and performed at the core edge before the
  // next clk_div4 edge, where its data is captured.
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_rdata;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else if (!div2_edge_next) begin
      ram_ce <= write_valid;
      ram_we <= write_valid;
    end else begin
      ram_ce <= lr_valid & ~div4_edge_next;
      ram_we <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    ram_addr <= div2_edge_next ? lr_slot : write_slot;
  end

  cell_sram_256x32 u_ram (
    .clk   (clk_core),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata ({17'd0, write_data}),
    .rdata (ram_rdata)
  );

  // --------------------------------------------------------------------------
  // Read data (clk_div4)
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_div4) begin
    lr_data <= ram_rdata[14:0];
  end

endmodule
