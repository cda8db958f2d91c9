// ----------------------------------------------------------------------------
// map_pages.sv  Active and shadow allocation map pages
// ----------------------------------------------------------------------------
module map_pages (
  input  logic        clk,
  input  logic        rst,
  input  logic        active_page,

  // Scheduler reads
  input  logic        rd_valid,
  input  logic        rd_page,
  input  logic [7:0]  rd_entry,
  output logic [31:0] rd_data,
  output logic [31:0] entry0_active,
  output logic [31:0] entry0_shadow,
  output logic [31:0] entry1_active,
  output logic [31:0] entry1_shadow,

  // Register access to the shadow page
  input  logic        map_wr_valid,
  input  logic [7:0]  map_wr_index,
  input  logic [31:0] map_wr_data,
  input  logic        map_rd_valid,
  input  logic [7:0]  map_rd_index,
  output logic [31:0] map_rd_data,
  output logic        map_busy
);

  // --------------------------------------------------------------------------
  // Port arbitration
  // --------------------------------------------------------------------------
  // The scheduler reads the shadow page only while it preloads the next frame
  // of a pending swap. Register access waits on map_busy during those cycles
  // and is also blocked here, so a macro never sees two requests.
  logic       shadow_page;
  logic [1:0] scheduler_select;
  logic [1:0] register_select;
  logic [1:0] ram_ce;
  logic [1:0] ram_we;
  logic [7:0] ram_addr [2];

  assign shadow_page = ~active_page;
  assign map_busy    = rd_valid & (rd_page == shadow_page);

  for (genvar k = 0; k < 2; k++) begin : gen_select
    assign scheduler_select[k] = rd_valid & (rd_page == 1'(k));
    assign register_select[k]  = (map_wr_valid | map_rd_valid) & (shadow_page == 1'(k)) & ~scheduler_select[k];
    assign ram_ce[k]           = scheduler_select[k] | register_select[k];
    assign ram_we[k]           = register_select[k] & map_wr_valid;
    assign ram_addr[k]         = scheduler_select[k] ? rd_entry : (map_wr_valid ? map_wr_index : map_rd_index);
  end

  // --------------------------------------------------------------------------
  // Page macros
  // --------------------------------------------------------------------------
  logic [31:0] ram_rdata [2];

  for (genvar k = 0; k < 2; k++) begin : gen_page
    cell_sram_256x32 u_ram (
      .clk   (clk),
      .ce    (ram_ce[k]),
      .we    (ram_we[k]),
      .addr  (ram_addr[k]),
      .wdata (map_wr_data),
      .rdata (ram_rdata[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // Macro data is valid only in the cycle after the read edge; both readers
  // capture it in that cycle.
  logic rd_page_q;
  logic map_rd_page_q;

  always_ff @(posedge clk) begin
    rd_page_q     <= rd_page;
    map_rd_page_q <= shadow_page;
  end

  assign rd_data     = rd_page_q ? ram_rdata[1] : ram_rdata[0];
  assign map_rd_data = map_rd_page_q ? ram_rdata[1] : ram_rdata[0];

  // --------------------------------------------------------------------------
  // Entry 0 and entry 1 copies
  // --------------------------------------------------------------------------
  // Only the last flag, destination and size are kept; the other bits of a
  // map entry are always written as 0.
  logic [22:0] entry0 [2];
  logic [22:0] entry1 [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (rst) begin
        entry0[k] <= '0;
        entry1[k] <= '0;
      end else if (ram_we[k]) begin
        if (map_wr_index == 8'd0) begin
          entry0[k] <= {map_wr_data[31], map_wr_data[21:0]};
        end
        if (map_wr_index == 8'd1) begin
          entry1[k] <= {map_wr_data[31], map_wr_data[21:0]};
        end
      end
    end
  end

  assign entry0_active = active_page ? {entry0[1][22], 9'd0, entry0[1][21:0]} : {entry0[0][22], 9'd0, entry0[0][21:0]};
  assign entry0_shadow = active_page ? {entry0[0][22], 9'd0, entry0[0][21:0]} : {entry0[1][22], 9'd0, entry0[1][21:0]};
  assign entry1_active = active_page ? {entry1[1][22], 9'd0, entry1[1][21:0]} : {entry1[0][22], 9'd0, entry1[0][21:0]};
  assign entry1_shadow = active_page ? {entry1[0][22], 9'd0, entry1[0][21:0]} : {entry1[1][22], 9'd0, entry1[1][21:0]};

endmodule
