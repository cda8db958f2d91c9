// ----------------------------------------------------------------------------
// ds_mapper.sv  50G-PON downstream rate-adjustment mapper top
// ----------------------------------------------------------------------------
module ds_mapper #(
  parameter int NUM_DEST = 64
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic [5:0]  s_axis_tdest,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        credit_valid,
  output logic [5:0]  credit_dest,
  output logic        credit_frame,

  output logic [63:0] fec_data,
  output logic [1:0]  fec_word_type,
  input  logic        fec_take,
  input  logic        fec_frame_sync,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr
);

  localparam int DEPTH = 2 * (768 / NUM_DEST);
  localparam int SLOTS = 256 / NUM_DEST;

  // The chains are stitched into the netlist after placement
  assign scan_out = 8'd0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic clk_core_gated;
  logic clk_div2;
  logic clk_div4;
  logic pclk_root;
  logic rst_core;
  logic rst_div2;
  logic rst_div4;
  logic rst_apb;
  logic div2_edge_next;
  logic div4_edge_next;

  clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .pclk           (pclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .rst_n          (rst_n),
    .presetn        (presetn),
    .clk_core_gated (clk_core_gated),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .pclk_root      (pclk_root),
    .rst_core       (rst_core),
    .rst_div2       (rst_div2),
    .rst_div4       (rst_div4),
    .rst_apb        (rst_apb),
    .div2_edge_next (div2_edge_next),
    .div4_edge_next (div4_edge_next)
  );

  // --------------------------------------------------------------------------
  // Ingress and write side
  // --------------------------------------------------------------------------
  logic         unit_valid;
  logic [5:0]   unit_dest;
  logic [127:0] unit_data;
  logic [4:0]   unit_bytes;
  logic         unit_last;
  logic         unit_error;
  logic         unit_orphan;
  logic         drop_beat;
  logic         drop_frame;

  ingress #(
    .NUM_DEST (NUM_DEST)
  ) u_ingress (
    .clk_core       (clk_core_gated),
    .rst_core       (rst_core),
    .div2_edge_next (div2_edge_next),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .unit_valid     (unit_valid),
    .unit_dest      (unit_dest),
    .unit_data      (unit_data),
    .unit_bytes     (unit_bytes),
    .unit_last      (unit_last),
    .unit_error     (unit_error),
    .unit_orphan    (unit_orphan),
    .drop_beat      (drop_beat),
    .drop_frame     (drop_frame)
  );

  logic                  qw_valid;
  logic [10:0]           qw_word;
  logic [127:0]          qw_data;
  logic                  lw_valid;
  logic [7:0]            lw_slot;
  logic [14:0]           lw_data;
  logic [NUM_DEST*8-1:0] written_words;
  logic [NUM_DEST*4-1:0] closed_frames;
  logic                  freed_valid;
  logic [5:0]            freed_dest;
  logic [1:0]            close_valid;
  logic [11:0]           close_dest;
  logic [5:0]            close_frame;
  logic [29:0]           close_length;
  logic                  slot_freed_valid;
  logic [5:0]            slot_freed_dest;
  logic                  drop_credit_valid;
  logic [5:0]            drop_credit_dest;
  logic                  drop_credit_frame;
  logic [1:0]            drop_beats_inc;
  logic                  drop_frames_inc;

  write_side #(
    .NUM_DEST (NUM_DEST),
    .DEPTH    (DEPTH),
    .SLOTS    (SLOTS)
  ) u_write_side (
    .clk_div2          (clk_div2),
    .rst_div2          (rst_div2),
    .div4_edge_next    (div4_edge_next),
    .unit_valid        (unit_valid),
    .unit_dest         (unit_dest),
    .unit_data         (unit_data),
    .unit_bytes        (unit_bytes),
    .unit_last         (unit_last),
    .unit_error        (unit_error),
    .unit_orphan       (unit_orphan),
    .qw_valid          (qw_valid),
    .qw_word           (qw_word),
    .qw_data           (qw_data),
    .lw_valid          (lw_valid),
    .lw_slot           (lw_slot),
    .lw_data           (lw_data),
    .written_words     (written_words),
    .closed_frames     (closed_frames),
    .close_valid       (close_valid),
    .close_dest        (close_dest),
    .close_frame       (close_frame),
    .close_length      (close_length),
    .freed_valid       (freed_valid),
    .freed_dest        (freed_dest),
    .slot_freed_valid  (slot_freed_valid),
    .slot_freed_dest   (slot_freed_dest),
    .drop_credit_valid (drop_credit_valid),
    .drop_credit_dest  (drop_credit_dest),
    .drop_credit_frame (drop_credit_frame),
    .drop_beats_inc    (drop_beats_inc),
    .drop_frames_inc   (drop_frames_inc)
  );

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------
  logic         qr_valid;
  logic [10:0]  qr_word_a;
  logic [10:0]  qr_word_b;
  logic [127:0] qr_data_a;
  logic [127:0] qr_data_b;
  logic         qr_data_valid;

  queue_memory u_queue_memory (
    .clk_core       (clk_core_gated),
    .clk_div2       (clk_div2),
    .rst_core       (rst_core),
    .rst_div2       (rst_div2),
    .div2_edge_next (div2_edge_next),
    .qw_valid       (qw_valid),
    .qw_word        (qw_word),
    .qw_data        (qw_data),
    .qr_valid       (qr_valid),
    .qr_word_a      (qr_word_a),
    .qr_word_b      (qr_word_b),
    .qr_data_a      (qr_data_a),
    .qr_data_b      (qr_data_b),
    .qr_data_valid  (qr_data_valid)
  );

  logic        lr_valid;
  logic [7:0]  lr_slot;
  logic [14:0] lr_data;

  length_memory u_length_memory (
    .clk_core       (clk_core_gated),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .rst_core       (rst_core),
    .rst_div2       (rst_div2),
    .div2_edge_next (div2_edge_next),
    .div4_edge_next (div4_edge_next),
    .lw_valid       (lw_valid),
    .lw_slot        (lw_slot),
    .lw_data        (lw_data),
    .lr_valid       (lr_valid),
    .lr_slot        (lr_slot),
    .lr_data        (lr_data)
  );

  // --------------------------------------------------------------------------
  // Scheduler and map pages
  // --------------------------------------------------------------------------
  logic        rd_valid;
  logic        rd_page;
  logic [7:0]  rd_entry;
  logic [31:0] rd_data;
  logic [31:0] entry0_active;
  logic [31:0] entry0_shadow;
  logic [31:0] entry1_active;
  logic [31:0] entry1_shadow;
  logic [7:0]  taken_words;
  logic        frame_sync_div4;
  logic        desc_valid;
  logic [3:0]  desc_used;
  logic        desc_fill;
  logic [5:0]  desc_dest;
  logic [10:0] desc_start_word;
  logic        desc_start_lane;
  logic [13:0] desc_bytes;
  logic        desc_last;
  logic        desc_aborted;
  logic        desc_finish_last;
  logic [3:0]  desc_fill_words;
  logic        desc_frame_start;
  logic        desc_open_after;
  logic [17:0] frame_words;
  logic [8:0]  superframe;
  logic        swap_request;
  logic        swap_done;
  logic        map_valid;
  logic        active_page;
  logic        overrun_set;

  scheduler #(
    .NUM_DEST (NUM_DEST)
  ) u_scheduler (
    .clk                (clk_div4),
    .rst                (rst_div4),
    .written_words      (written_words),
    .closed_frames      (closed_frames),
    .close_valid        (close_valid),
    .close_dest         (close_dest),
    .close_frame        (close_frame),
    .close_length       (close_length),
    .slot_freed_valid   (slot_freed_valid),
    .slot_freed_dest    (slot_freed_dest),
    .lr_valid           (lr_valid),
    .lr_slot            (lr_slot),
    .lr_data            (lr_data),
    .rd_valid           (rd_valid),
    .rd_page            (rd_page),
    .rd_entry           (rd_entry),
    .rd_data            (rd_data),
    .entry0_active      (entry0_active),
    .entry0_shadow      (entry0_shadow),
    .entry1_active      (entry1_active),
    .entry1_shadow      (entry1_shadow),
    .taken_words        (taken_words),
    .frame_sync_div4    (frame_sync_div4),
    .desc_valid         (desc_valid),
    .desc_used          (desc_used),
    .desc_fill          (desc_fill),
    .desc_dest          (desc_dest),
    .desc_start_word    (desc_start_word),
    .desc_start_lane    (desc_start_lane),
    .desc_bytes         (desc_bytes),
    .desc_last          (desc_last),
    .desc_aborted       (desc_aborted),
    .desc_finish_last   (desc_finish_last),
    .desc_fill_words    (desc_fill_words),
    .desc_frame_start   (desc_frame_start),
    .desc_open_after    (desc_open_after),
    .frame_words        (frame_words),
    .superframe         (superframe),
    .swap_request       (swap_request),
    .swap_done          (swap_done),
    .map_valid          (map_valid),
    .active_page        (active_page),
    .overrun_set        (overrun_set)
  );

  logic        map_wr_valid;
  logic [7:0]  map_wr_index;
  logic [31:0] map_wr_data;
  logic        map_rd_valid;
  logic [7:0]  map_rd_index;
  logic [31:0] map_rd_data;
  logic        map_busy;

  map_pages u_map_pages (
    .clk           (clk_div4),
    .rst           (rst_div4),
    .active_page   (active_page),
    .rd_valid      (rd_valid),
    .rd_page       (rd_page),
    .rd_entry      (rd_entry),
    .rd_data       (rd_data),
    .entry0_active (entry0_active),
    .entry0_shadow (entry0_shadow),
    .entry1_active (entry1_active),
    .entry1_shadow (entry1_shadow),
    .map_wr_valid  (map_wr_valid),
    .map_wr_index  (map_wr_index),
    .map_wr_data   (map_wr_data),
    .map_rd_valid  (map_rd_valid),
    .map_rd_index  (map_rd_index),
    .map_rd_data   (map_rd_data),
    .map_busy      (map_busy)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  apb_regs #(
    .NUM_DEST (NUM_DEST)
  ) u_apb_regs (
    .pclk            (pclk_root),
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
    .clk_core        (clk_core_gated),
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
    .map_wr_index    (map_wr_index),
    .map_wr_data     (map_wr_data),
    .map_rd_valid    (map_rd_valid),
    .map_rd_index    (map_rd_index),
    .map_rd_data     (map_rd_data),
    .map_busy        (map_busy)
  );

  // --------------------------------------------------------------------------
  // Dequeue, realigner and output stage
  // --------------------------------------------------------------------------
  logic         plan_valid;
  logic [1:0]   plan_half_valid;
  logic [3:0]   plan_half_type;
  logic [1:0]   plan_half_header;
  logic [1:0]   plan_half_lane;
  logic [3:0]   plan_half_select;
  logic [5:0]   plan_half_bytes;
  logic [1:0]   plan_half_open;
  logic [43:0]  plan_half_fields;
  logic [3:0]   queue_pops;
  logic         word_valid;
  logic [1:0]   word_half_valid;
  logic [3:0]   word_half_type;
  logic [1:0]   word_half_open;
  logic [127:0] word_data;

  dequeue #(
    .NUM_DEST (NUM_DEST)
  ) u_dequeue (
    .clk_core           (clk_core_gated),
    .clk_div2           (clk_div2),
    .clk_div4           (clk_div4),
    .rst_core           (rst_core),
    .rst_div2           (rst_div2),
    .rst_div4           (rst_div4),
    .div2_edge_next     (div2_edge_next),
    .desc_valid         (desc_valid),
    .desc_used          (desc_used),
    .desc_fill          (desc_fill),
    .desc_dest          (desc_dest),
    .desc_start_word    (desc_start_word),
    .desc_start_lane    (desc_start_lane),
    .desc_bytes         (desc_bytes),
    .desc_last          (desc_last),
    .desc_aborted       (desc_aborted),
    .desc_finish_last   (desc_finish_last),
    .desc_fill_words    (desc_fill_words),
    .desc_frame_start   (desc_frame_start),
    .desc_open_after    (desc_open_after),
    .qr_valid           (qr_valid),
    .qr_word_a          (qr_word_a),
    .qr_word_b          (qr_word_b),
    .plan_valid         (plan_valid),
    .plan_half_valid    (plan_half_valid),
    .plan_half_type     (plan_half_type),
    .plan_half_header   (plan_half_header),
    .plan_half_lane     (plan_half_lane),
    .plan_half_select   (plan_half_select),
    .plan_half_bytes    (plan_half_bytes),
    .plan_half_open     (plan_half_open),
    .plan_half_fields   (plan_half_fields),
    .queue_pops         (queue_pops),
    .slot_freed_valid   (slot_freed_valid),
    .slot_freed_dest    (slot_freed_dest),
    .freed_valid        (freed_valid),
    .freed_dest         (freed_dest),
    .drop_credit_valid  (drop_credit_valid),
    .drop_credit_dest   (drop_credit_dest),
    .drop_credit_frame  (drop_credit_frame),
    .credit_valid       (credit_valid),
    .credit_dest        (credit_dest),
    .credit_frame       (credit_frame)
  );

  realigner u_realigner (
    .clk_div2         (clk_div2),
    .rst_div2         (rst_div2),
    .plan_valid       (plan_valid),
    .plan_half_valid  (plan_half_valid),
    .plan_half_type   (plan_half_type),
    .plan_half_header (plan_half_header),
    .plan_half_lane   (plan_half_lane),
    .plan_half_select (plan_half_select),
    .plan_half_bytes  (plan_half_bytes),
    .plan_half_open   (plan_half_open),
    .plan_half_fields (plan_half_fields),
    .qr_data_a        (qr_data_a),
    .qr_data_b        (qr_data_b),
    .qr_data_valid    (qr_data_valid),
    .word_valid       (word_valid),
    .word_half_valid  (word_half_valid),
    .word_half_type   (word_half_type),
    .word_half_open   (word_half_open),
    .word_data        (word_data)
  );

  output_stage u_output_stage (
    .clk_core        (clk_core_gated),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .rst_core        (rst_core),
    .rst_div2        (rst_div2),
    .rst_div4        (rst_div4),
    .div2_edge_next  (div2_edge_next),
    .div4_edge_next  (div4_edge_next),
    .word_valid      (word_valid),
    .word_half_valid (word_half_valid),
    .word_half_type  (word_half_type),
    .word_half_open  (word_half_open),
    .word_data       (word_data),
    .queue_pops      (queue_pops),
    .fec_take        (fec_take),
    .fec_frame_sync  (fec_frame_sync),
    .fec_data        (fec_data),
    .fec_word_type   (fec_word_type),
    .taken_words     (taken_words),
    .frame_sync_div4 (frame_sync_div4)
  );

  // --------------------------------------------------------------------------
  // Spare cells
  // --------------------------------------------------------------------------
  // One group for each tile of the standard-cell area and one beside the APB
  // registers, the output stage, the east take and frame-sync registers and
  // the ingress. Each group's flip-flops take the clocks of the logic around
  // its site.
  cell_spare_group spare_u00     (.clk_a (clk_div2),        .clk_b (clk_core_gated));
  cell_spare_group spare_u01     (.clk_a (clk_div2),        .clk_b (clk_core_gated));
  cell_spare_group spare_u02     (.clk_a (clk_div2),        .clk_b (clk_div4));
  cell_spare_group spare_u03     (.clk_a (clk_core_gated),  .clk_b (clk_div2));
  cell_spare_group spare_u04     (.clk_a (clk_core_gated),  .clk_b (clk_div4));
  cell_spare_group spare_u10     (.clk_a (clk_div2),        .clk_b (clk_div4));
  cell_spare_group spare_u11     (.clk_a (clk_div2),        .clk_b (clk_div4));
  cell_spare_group spare_u12     (.clk_a (clk_div4),        .clk_b (clk_div2));
  cell_spare_group spare_u13     (.clk_a (clk_div4),        .clk_b (clk_div4));
  cell_spare_group spare_u14     (.clk_a (clk_div4),        .clk_b (clk_core_gated));
  cell_spare_group spare_u20     (.clk_a (clk_div2),        .clk_b (clk_core_gated));
  cell_spare_group spare_u21     (.clk_a (clk_div4),        .clk_b (pclk_root));
  cell_spare_group spare_u22     (.clk_a (clk_div4),        .clk_b (pclk_root));
  cell_spare_group spare_u23     (.clk_a (clk_div4),        .clk_b (clk_div4));
  cell_spare_group spare_u24     (.clk_a (clk_div4),        .clk_b (clk_core_gated));
  cell_spare_group spare_c00     (.clk_a (clk_div2),        .clk_b (clk_core_gated));
  cell_spare_group spare_c01     (.clk_a (clk_core_gated),  .clk_b (clk_core_gated));
  cell_spare_group spare_c10     (.clk_a (clk_core_gated),  .clk_b (clk_div2));
  cell_spare_group spare_c11     (.clk_a (clk_div4),        .clk_b (clk_div2));
  cell_spare_group spare_c20     (.clk_a (clk_core_gated),  .clk_b (clk_core_gated));
  cell_spare_group spare_c21     (.clk_a (clk_core_gated),  .clk_b (clk_core_gated));
  cell_spare_group spare_apb     (.clk_a (clk_div4),        .clk_b (pclk_root));
  cell_spare_group spare_output  (.clk_a (clk_core_gated),  .clk_b (clk_div2));
  cell_spare_group spare_east    (.clk_a (clk_core_gated),  .clk_b (clk_core_gated));
  cell_spare_group spare_ingress (.clk_a (clk_core_gated),  .clk_b (clk_core_gated));

endmodule
