// ----------------------------------------------------------------------------
// output_stage.sv  Output queue, narrowing and east pins
// ----------------------------------------------------------------------------
module output_stage (
  input  logic         clk_core,
  input  logic         clk_div2,
  input  logic         clk_div4,
  input  logic         rst_core,
  input  logic         rst_div2,
  input  logic         rst_div4,
  input  logic         div2_edge_next,
  input  logic         div4_edge_next,

  // Assembled words from the realigner (clk_div2)
  input  logic         word_valid,
  input  logic [1:0]   word_half_valid,
  input  logic [3:0]   word_half_type,
  input  logic [1:0]   word_half_open,
  input  logic [127:0] word_data,

  // Released entries, counted by the dequeue (clk_core)
  output logic [3:0]   queue_pops,

  // East pins (clk_core)
  input  logic         fec_take,
  input  logic         fec_frame_sync,
  output logic [63:0]  fec_data,
  output logic [1:0]   fec_word_type,

  // Scheduler (clk_core count, clk_div4 pulse)
  output logic [7:0]   taken_words,
  output logic         frame_sync_div4
);

  localparam int QUEUE_ENTRIES = 8;

  localparam logic [1:0] TYPE_IDLE        = 2'd0;
  localparam logic [1:0] TYPE_FRAME_START = 2'd3;

  // --------------------------------------------------------------------------
  // Header check (clk_div2)
  // --------------------------------------------------------------------------
  // The check goes into every header and frame-start half. A frame start
  // that carries the idle word stays 0, as the check of 0 is 0.
  logic [15:0]  check [2];
  logic [127:0] checked_data;
  logic         checked_valid;
  logic [1:0]   checked_half_valid;
  logic [3:0]   checked_half_type;
  logic [1:0]   checked_half_open;

  for (genvar h = 0; h < 2; h++) begin : gen_check
    header_check u_header_check (
      .header_bits (word_data[64*h+16 +: 48]),
      .check       (check[h])
    );
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= word_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    checked_half_valid <= word_half_valid;
    checked_half_type  <= word_half_type;
    checked_half_open  <= word_half_open;
    for (int h = 0; h < 2; h++) begin
      checked_data[64*h+16 +: 48] <= word_data[64*h+16 +: 48];
      checked_data[64*h +: 16]    <= word_half_type[2*h+1] ? check[h] : word_data[64*h +: 16];
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------
  // Words are written at the middle core edge of their clk_div2 cycle, one
  // core period after the check register, which saves a core cycle.
  logic [127:0] entry_data   [QUEUE_ENTRIES];
  logic [3:0]   entry_type   [QUEUE_ENTRIES];
  logic [1:0]   entry_open   [QUEUE_ENTRIES];
  logic         entry_second [QUEUE_ENTRIES];

  logic [3:0]   queue_write_ptr;
  logic [3:0]   queue_read_ptr;
  logic         queue_write;
  logic         queue_empty;

  assign queue_write = checked_valid & ~div2_edge_next;
  assign queue_empty = (queue_write_ptr == queue_read_ptr);

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      queue_write_ptr <= 4'd0;
    end else begin
      queue_write_ptr <= queue_write_ptr + {3'd0, queue_write};
    end
  end

  always_ff @(posedge clk_core) begin
    if (queue_write) begin
      entry_data[queue_write_ptr[2:0]]   <= checked_data;
      entry_type[queue_write_ptr[2:0]]   <= checked_half_type;
      entry_open[queue_write_ptr[2:0]]   <= checked_half_open;
      entry_second[queue_write_ptr[2:0]] <= checked_half_valid[1];
    end
  end

  // --------------------------------------------------------------------------
  // Narrowing
  // --------------------------------------------------------------------------
  // A one-hot select over all sixteen halves keeps the path to the pin
  // register short.
  localparam int HALVES = 2 * QUEUE_ENTRIES;

  logic [HALVES-1:0] half_select;
  logic              take_registered;
  logic [63:0]       head_data;
  logic [1:0]        head_type;
  logic              head_open;
  logic              head_last_half;
  logic              take_word;
  logic              entry_done;
  logic              open_fill;
  logic              start_hold;
  logic              queue_shown;

  // While the frame-start half waits at the head, the output shows idle as
  // in open fill.
  assign queue_shown = queue_empty | (start_hold & (head_type == TYPE_FRAME_START));

  always_comb begin
    head_data      = 64'd0;
    head_type      = 2'd0;
    head_open      = 1'b0;
    head_last_half = 1'b0;
    for (int i = 0; i < QUEUE_ENTRIES; i++) begin
      if (half_select[2*i]) begin
        head_data      = head_data | entry_data[i][63:0];
        head_type      = head_type | entry_type[i][1:0];
        head_open      = head_open | entry_open[i][0];
        head_last_half = head_last_half | ~entry_second[i];
      end
      if (half_select[2*i+1]) begin
        head_data      = head_data | entry_data[i][127:64];
        head_type      = head_type | entry_type[i][3:2];
        head_open      = head_open | entry_open[i][1];
        head_last_half = 1'b1;
      end
    end
  end

  assign take_word  = take_registered & ~queue_shown;
  assign entry_done = take_word & head_last_half;
  assign queue_pops = queue_read_ptr;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      take_registered <= 1'b0;
    end else begin
      take_registered <= fec_take;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      queue_read_ptr <= 4'd0;
      half_select    <= HALVES'(1);
      taken_words    <= 8'd0;
    end else if (take_word) begin
      queue_read_ptr <= queue_read_ptr + {3'd0, entry_done};
      taken_words    <= taken_words + 8'd1;
      if (entry_done) begin
        for (int i = 0; i < QUEUE_ENTRIES; i++) begin
          half_select[2*i]   <= half_select[(2*i+HALVES-1)%HALVES] | half_select[(2*i+HALVES-2)%HALVES];
          half_select[2*i+1] <= 1'b0;
        end
      end else begin
        half_select <= {half_select[HALVES-2:0], half_select[HALVES-1]};
      end
    end
  end

  // Output register, loaded only by the registered take
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      fec_data      <= 64'd0;
      fec_word_type <= TYPE_IDLE;
    end else if (take_registered) begin
      fec_data      <= queue_shown ? 64'd0 : head_data;
      fec_word_type <= queue_shown ? TYPE_IDLE : head_type;
    end
  end

  // --------------------------------------------------------------------------
  // Open fill
  // --------------------------------------------------------------------------
  // Idle words are expected between the last allocation and the next frame
  // start. A frame sync also opens the fill, because after a late sync the
  // walk of the old frame ends without open_after.
  logic sync_registered;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      open_fill <= 1'b1;
    end else if (sync_registered || (take_word && head_open)) begin
      open_fill <= 1'b1;
    end else if (take_word && head_type == TYPE_FRAME_START) begin
      open_fill <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Frame-start hold
  // --------------------------------------------------------------------------
  // The frame-start word leaves START_HOLD cycles after the registered sync,
  // 40 core cycles after fec_frame_sync, however early it arrives. The words
  // that arrive behind it meanwhile carry the output over the clk_div4
  // cycles in which the scheduler pushes fewer than 4 words.
  localparam int START_HOLD = 38;

  logic [5:0] sync_age;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sync_age   <= 6'd0;
      start_hold <= 1'b0;
    end else if (sync_registered) begin
      sync_age   <= 6'd1;
      start_hold <= START_HOLD > 1;
    end else if (start_hold) begin
      sync_age   <= sync_age + 6'd1;
      start_hold <= sync_age + 6'd1 < 6'(START_HOLD);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core && take_registered && queue_empty) begin
      assert (open_fill)
        else $error("output_stage: output queue empty inside an allocation");
    end
    if (!rst_core && queue_write) begin
      assert (queue_write_ptr - queue_read_ptr < 4'(QUEUE_ENTRIES))
        else $error("output_stage: output queue overflow");
      assert (checked_half_valid[0])
        else $error("output_stage: word without a first half");
    end
  end

  // --------------------------------------------------------------------------
  // Frame sync
  // --------------------------------------------------------------------------
  // The registered sync is held until the core edge that is also a clk_div4
  // edge, where frame_sync_div4 takes it for exactly one clk_div4 cycle.
  logic sync_held;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      sync_registered <= 1'b0;
      sync_held       <= 1'b0;
    end else begin
      sync_registered <= fec_frame_sync;
      if (div4_edge_next) begin
        sync_held <= 1'b0;
      end else if (sync_registered) begin
        sync_held <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      frame_sync_div4 <= 1'b0;
    end else begin
      frame_sync_div4 <= sync_registered | sync_held;
    end
  end

endmodule
