// ----------------------------------------------------------------------------
// apb_regs_seen.sv  APB registers with map pins as the map pages see them
// ----------------------------------------------------------------------------
// The map pages use the shadow page's index and data only in a cycle with
// the matching valid, so they are driven to 0 in every other cycle.
module apb_regs_seen #(
  parameter int NUM_DEST = 64
) (
  input  logic        pclk,
  input  logic        rst_apb,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk_div4,
  input  logic        rst_div4,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        div4_edge_next,
  input  logic        clk_div2,
  input  logic        rst_div2,
  input  logic        drop_beat,
  input  logic        drop_frame,
  input  logic [1:0]  drop_beats_inc,
  input  logic        drop_frames_inc,
  output logic [17:0] frame_words,
  output logic [8:0]  superframe,
  output logic        swap_request,
  input  logic        swap_done,
  input  logic        map_valid,
  input  logic        active_page,
  input  logic        overrun_set,
  output logic        map_wr_valid,
  output logic [7:0]  map_wr_index,
  output logic [31:0] map_wr_data,
  output logic        map_rd_valid,
  output logic [7:0]  map_rd_index,
  input  logic [31:0] map_rd_data,
  input  logic        map_busy
);

  logic [7:0]  wr_index;
  logic [31:0] wr_data;
  logic [7:0]  rd_index;

  apb_regs #(
    .NUM_DEST (NUM_DEST)
  ) u_apb_regs (
    .pclk            (pclk),
    .rst_apb         (rst_apb),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .clk_div4        (clk_div4),
    .rst_div4        (rst_div4),
    .clk_core        (clk_core),
    .rst_core        (rst_core),
    .div4_edge_next  (div4_edge_next),
    .clk_div2        (clk_div2),
    .rst_div2        (rst_div2),
    .drop_beat       (drop_beat),
    .drop_frame      (drop_frame),
    .drop_beats_inc  (drop_beats_inc),
    .drop_frames_inc (drop_frames_inc),
    .frame_words     (frame_words),
    .superframe      (superframe),
    .swap_request    (swap_request),
    .swap_done       (swap_done),
    .map_valid       (map_valid),
    .active_page     (active_page),
    .overrun_set     (overrun_set),
    .map_wr_valid    (map_wr_valid),
    .map_wr_index    (wr_index),
    .map_wr_data     (wr_data),
    .map_rd_valid    (map_rd_valid),
    .map_rd_index    (rd_index),
    .map_rd_data     (map_rd_data),
    .map_busy        (map_busy)
  );

  assign map_wr_index = map_wr_valid ? wr_index : 8'd0;
  assign map_wr_data  = map_wr_valid ? wr_data : 32'd0;
  assign map_rd_index = map_rd_valid ? rd_index : 8'd0;

endmodule
