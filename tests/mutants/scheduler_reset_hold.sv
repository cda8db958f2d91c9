// ----------------------------------------------------------------------------
// scheduler_reset_hold.sv  Scheduler whose reset pulses last two cycles at least
// ----------------------------------------------------------------------------
// The block's clk_div4 reset is released through the two stages of its reset
// synchronizer, so the scheduler sees it high at two clk_div4 edges at least
// each time that it rises. A pulse of rst_in of any length is made one cycle
// longer here, which gives every such sequence and no other.
module scheduler_reset_hold #(
  parameter int NUM_DEST = 64
) (
  input  logic                  clk,
  input  logic                  rst_in,
  input  logic [NUM_DEST*8-1:0] written_words,
  input  logic [NUM_DEST*4-1:0] closed_frames,
  input  logic [1:0]            close_valid,
  input  logic [11:0]           close_dest,
  input  logic [5:0]            close_frame,
  input  logic [29:0]           close_length,
  output logic                  slot_freed_valid,
  output logic [5:0]            slot_freed_dest,
  output logic                  lr_valid,
  output logic [7:0]            lr_slot,
  input  logic [14:0]           lr_data,
  output logic                  rd_valid,
  output logic                  rd_page,
  output logic [7:0]            rd_entry,
  input  logic [31:0]           rd_data,
  input  logic [31:0]           entry0_active,
  input  logic [31:0]           entry0_shadow,
  input  logic [31:0]           entry1_active,
  input  logic [31:0]           entry1_shadow,
  input  logic [7:0]            taken_words,
  input  logic                  frame_sync_div4,
  output logic                  desc_valid,
  input  logic [3:0]            desc_used,
  output logic                  desc_fill,
  output logic [5:0]            desc_dest,
  output logic [10:0]           desc_start_word,
  output logic                  desc_start_lane,
  output logic [13:0]           desc_bytes,
  output logic                  desc_last,
  output logic                  desc_aborted,
  output logic                  desc_finish_last,
  output logic [3:0]            desc_fill_words,
  output logic                  desc_frame_start,
  output logic                  desc_open_after,
  input  logic [17:0]           frame_words,
  input  logic [8:0]            superframe,
  input  logic                  swap_request,
  output logic                  swap_done,
  output logic                  map_valid,
  output logic                  active_page,
  output logic                  overrun_set
);

  logic rst_prev;
  logic rst;

  always_ff @(posedge clk) begin
    rst_prev <= rst_in;
  end

  assign rst = rst_in | rst_prev;

  scheduler #(
    .NUM_DEST (NUM_DEST)
  ) u_scheduler (
    .clk              (clk),
    .rst              (rst),
    .written_words    (written_words),
    .closed_frames    (closed_frames),
    .close_valid      (close_valid),
    .close_dest       (close_dest),
    .close_frame      (close_frame),
    .close_length     (close_length),
    .slot_freed_valid (slot_freed_valid),
    .slot_freed_dest  (slot_freed_dest),
    .lr_valid         (lr_valid),
    .lr_slot          (lr_slot),
    .lr_data          (lr_data),
    .rd_valid         (rd_valid),
    .rd_page          (rd_page),
    .rd_entry         (rd_entry),
    .rd_data          (rd_data),
    .entry0_active    (entry0_active),
    .entry0_shadow    (entry0_shadow),
    .entry1_active    (entry1_active),
    .entry1_shadow    (entry1_shadow),
    .taken_words      (taken_words),
    .frame_sync_div4  (frame_sync_div4),
    .desc_valid       (desc_valid),
    .desc_used        (desc_used),
    .desc_fill        (desc_fill),
    .desc_dest        (desc_dest),
    .desc_start_word  (desc_start_word),
    .desc_start_lane  (desc_start_lane),
    .desc_bytes       (desc_bytes),
    .desc_last        (desc_last),
    .desc_aborted     (desc_aborted),
    .desc_finish_last (desc_finish_last),
    .desc_fill_words  (desc_fill_words),
    .desc_frame_start (desc_frame_start),
    .desc_open_after  (desc_open_after),
    .frame_words      (frame_words),
    .superframe       (superframe),
    .swap_request     (swap_request),
    .swap_done        (swap_done),
    .map_valid        (map_valid),
    .active_page      (active_page),
    .overrun_set      (overrun_set)
  );

endmodule
