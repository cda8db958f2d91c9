// ----------------------------------------------------------------------------
// dequeue.sv  Descriptor queue, read planning and credit return
// ----------------------------------------------------------------------------
module dequeue #(
  parameter int NUM_DEST = 64
) (
  input  logic        clk_core,
  input  logic        clk_div2,
  input  logic        clk_div4,
  input  logic        rst_core,
  input  logic        rst_div2,
  input  logic        rst_div4,
  input  logic        div2_edge_next,

  // Descriptors from the scheduler (clk_div4)
  input  logic        desc_valid,
  output logic [3:0]  desc_used,
  input  logic        desc_fill,
  input  logic [5:0]  desc_dest,
  input  logic [10:0] desc_start_word,
  input  logic        desc_start_lane,
  input  logic [13:0] desc_bytes,
  input  logic        desc_last,
  input  logic        desc_aborted,
  input  logic        desc_finish_last,
  input  logic [3:0]  desc_fill_words,
  input  logic        desc_frame_start,
  input  logic        desc_open_after,

  // Queue read pairs (clk_div2)
  output logic        qr_valid,
  output logic [10:0] qr_word_a,
  output logic [10:0] qr_word_b,

  // Word plan to the realigner (clk_div2)
  output logic        plan_valid,
  output logic [1:0]  plan_half_valid,
  output logic [3:0]  plan_half_type,
  output logic [1:0]  plan_half_header,
  output logic [1:0]  plan_half_lane,
  output logic [3:0]  plan_half_select,
  output logic [5:0]  plan_half_bytes,
  output logic [1:0]  plan_half_open,
  output logic [43:0] plan_half_fields,

  // Output queue entries released (clk_core count)
  input  logic [3:0]  queue_pops,

  // Frame slots read by the scheduler (clk_div4)
  input  logic        slot_freed_valid,
  input  logic [5:0]  slot_freed_dest,

  // Write side (clk_div2)
  output logic        freed_valid,
  output logic [5:0]  freed_dest,
  input  logic        drop_credit_valid,
  input  logic [5:0]  drop_credit_dest,
  input  logic        drop_credit_frame,

  // Credit pins (clk_core)
  output logic        credit_valid,
  output logic [5:0]  credit_dest,
  output logic        credit_frame
);

  localparam int DEPTH          = 2 * (768 / NUM_DEST);
  localparam int OFFSET_BITS    = $clog2(DEPTH);
  localparam int HALF_BITS      = $clog2(2 * DEPTH + 2);
  localparam int FIFO_ENTRIES   = 8;
  localparam int QUEUE_ENTRIES  = 8;
  localparam int FINISH_ENTRIES = NUM_DEST / 2 + 4;
  localparam int FINISH_BITS    = $clog2(FINISH_ENTRIES);
  localparam int COUNT_BITS     = $clog2(FINISH_ENTRIES + 1);
  localparam int SLOTS          = 256 / NUM_DEST;
  localparam int PENDING_BITS   = $clog2(SLOTS + 1);
  localparam int PAD_BITS       = 3;
  localparam int ENTRY_BITS     = 1 + 6 + 11 + 11 + OFFSET_BITS + 1 + 14 + 1 + 1 + 1 + 1
                                + PAD_BITS + HALF_BITS + 1;

  localparam logic [OFFSET_BITS-1:0] LAST_OFFSET = OFFSET_BITS'(DEPTH - 1);
  localparam logic [10:0]            RING_BACK   = 11'(DEPTH - 1);

  // --------------------------------------------------------------------------
  // Descriptor queue write (clk_div4)
  // --------------------------------------------------------------------------
  logic [3:0]             desc_write_ptr;
  logic [3:0]             desc_read_ptr;
  logic                   desc_push;
  logic [3:0]             fifo_used_after;

  logic [OFFSET_BITS-1:0] ring_base;
  logic [OFFSET_BITS-1:0] ring_offset;
  logic                   start_at_end;
  logic [10:0]            push_start_next;
  logic [OFFSET_BITS-1:0] push_next_to_end;
  logic [10:0]            push_lanes;
  logic [HALF_BITS-1:0]   push_halves;
  logic [PAD_BITS-1:0]    push_pad;

  logic [ENTRY_BITS-1:0]  push_entry;
  logic [ENTRY_BITS-1:0]  fifo_entry [FIFO_ENTRIES];

  assign desc_push       = desc_valid;
  assign fifo_used_after = desc_write_ptr + {3'd0, desc_push} - desc_read_ptr;

  // Ring successor of the start word
  assign ring_base        = OFFSET_BITS'(desc_dest) * OFFSET_BITS'(DEPTH);
  assign ring_offset      = desc_start_word[OFFSET_BITS-1:0] - ring_base;
  assign start_at_end     = (ring_offset == LAST_OFFSET);
  assign push_start_next  = start_at_end ? desc_start_word - RING_BACK : desc_start_word + 11'd1;
  assign push_next_to_end = start_at_end ? LAST_OFFSET : LAST_OFFSET - ring_offset - OFFSET_BITS'(1);

  // Output halves of the descriptor
  assign push_lanes  = desc_bytes[13:3] + {10'd0, |desc_bytes[2:0]};
  assign push_halves = desc_fill ? HALF_BITS'(desc_fill_words) : HALF_BITS'(push_lanes) + HALF_BITS'(1);
  assign push_pad    = desc_fill ? '0 : PAD_BITS'(desc_fill_words);

  // Queue count for the scheduler
  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      desc_write_ptr <= 4'd0;
      desc_used      <= 4'd0;
    end else begin
      desc_write_ptr <= desc_write_ptr + {3'd0, desc_push};
      desc_used      <= fifo_used_after;
    end
  end

  // Entry layout, finish_last lowest
  assign push_entry = {desc_fill, desc_dest, desc_start_word, push_start_next, push_next_to_end,
                       desc_start_lane, desc_bytes, desc_last, desc_aborted,
                       desc_frame_start, desc_open_after, push_pad, push_halves, desc_finish_last};

  always_ff @(posedge clk_div4) begin
    if (desc_push) begin
      fifo_entry[desc_write_ptr[2:0]] <= push_entry;
    end
  end

  // Descriptor checks
  always_ff @(posedge clk_div4) begin
    if (!rst_div4 && desc_push) begin
      assert (desc_write_ptr - desc_read_ptr < 4'(FIFO_ENTRIES))
        else $error("dequeue: descriptor queue overflow");
      assert (desc_fill || push_lanes <= 11'(2 * DEPTH))
        else $error("dequeue: fragment of %0d bytes is longer than its ring", desc_bytes);
      assert (!desc_fill || (desc_fill_words != 4'd0 && desc_fill_words <= 4'd9))
        else $error("dequeue: fill piece of %0d words", desc_fill_words);
      assert (desc_fill || desc_fill_words <= 4'd6)
        else $error("dequeue: fragment followed by %0d idle words", desc_fill_words);
    end
  end

  // --------------------------------------------------------------------------
  // Head and next descriptor (clk_div2)
  // --------------------------------------------------------------------------
  logic [FIFO_ENTRIES-1:0] head_select;
  logic [FIFO_ENTRIES-1:0] next_select;
  logic [ENTRY_BITS-1:0]   head_entry;
  logic [ENTRY_BITS-2:0]   next_entry;
  logic [3:0]              fifo_stored;
  logic                    head_present;
  logic                    next_present;

  logic                   head_fill;
  logic [5:0]             head_dest;
  logic [10:0]            head_start_word;
  logic [10:0]            head_start_next;
  logic [OFFSET_BITS-1:0] head_next_to_end;
  logic                   head_start_lane;
  logic [13:0]            head_bytes;
  logic                   head_last;
  logic                   head_aborted;
  logic                   head_finish_last;
  logic                   head_frame_start;
  logic                   head_open_after;
  logic [PAD_BITS-1:0]    head_pad;
  logic [HALF_BITS-1:0]   head_halves;

  logic                   next_fill;
  logic [5:0]             next_dest;
  logic [10:0]            next_start_word;
  logic [10:0]            next_start_next;
  logic [OFFSET_BITS-1:0] next_next_to_end;
  logic                   next_start_lane;
  logic [13:0]            next_bytes;
  logic                   next_last;
  logic                   next_aborted;
  logic                   next_frame_start;
  logic                   next_open_after;
  logic [PAD_BITS-1:0]    next_pad;
  logic [HALF_BITS-1:0]   next_halves;

  assign fifo_stored  = desc_write_ptr - desc_read_ptr;
  assign head_present = (fifo_stored != 4'd0);
  assign next_present = (fifo_stored > 4'd1);

  // One-hot entry selects
  assign next_select = {head_select[FIFO_ENTRIES-2:0], head_select[FIFO_ENTRIES-1]};

  always_comb begin
    head_entry = '0;
    next_entry = '0;
    for (int i = 0; i < FIFO_ENTRIES; i++) begin
      head_entry = head_entry | ({ENTRY_BITS{head_select[i]}} & fifo_entry[i]);
      next_entry = next_entry | ({(ENTRY_BITS - 1){next_select[i]}} & fifo_entry[i][ENTRY_BITS-1:1]);
    end
  end

  assign {head_fill, head_dest, head_start_word, head_start_next, head_next_to_end,
          head_start_lane, head_bytes, head_last, head_aborted,
          head_frame_start, head_open_after, head_pad, head_halves, head_finish_last} = head_entry;

  assign {next_fill, next_dest, next_start_word, next_start_next, next_next_to_end,
          next_start_lane, next_bytes, next_last, next_aborted,
          next_frame_start, next_open_after, next_pad, next_halves} = next_entry;

  // --------------------------------------------------------------------------
  // Word planning (clk_div2)
  // --------------------------------------------------------------------------
  logic                   head_fresh;
  logic                   count_fresh;
  logic                   head_padding;
  logic [HALF_BITS-1:0]   head_left;
  logic [10:0]            lane_word;
  logic [10:0]            lane_next;
  logic [OFFSET_BITS-1:0] lane_next_to_end;
  logic                   lane_index;
  logic [3:0]             words_launched;
  logic [3:0]             pops_seen;

  logic [3:0]             queue_in_use;
  logic                   queue_room;
  logic [HALF_BITS-1:0]   remaining;
  logic                   start_hold;
  logic                   plan_go;
  logic                   head_idle;
  logic                   padded;
  logic                   head_two;
  logic                   lanes_end;
  logic                   head_done;
  logic                   take_next;
  logic                   next_done;
  logic                   next_stays;

  assign queue_in_use = words_launched - pops_seen;
  assign queue_room   = (queue_in_use < 4'(QUEUE_ENTRIES));
  assign remaining    = count_fresh ? head_halves : head_left;

  // A short frame-start descriptor waits for the one behind it, so that the
  // scheduler's one descriptor per clk_div4 cycle keeps up once the frame runs.
  assign start_hold = head_fresh & head_frame_start & ~head_open_after & ~next_present
                    & (head_halves < HALF_BITS'(8));

  // A fragment's idle words follow its last lane as idle halves of the same
  // entry (head_padding), and the next entry's halves follow them.
  assign plan_go    = head_present & queue_room & ~start_hold;
  assign head_idle  = head_fill | head_padding;
  assign padded     = ~head_idle & (head_pad != '0);
  assign head_two   = (remaining > HALF_BITS'(1));
  assign lanes_end  = plan_go & (remaining < HALF_BITS'(3));
  assign head_done  = lanes_end & (~padded | (~head_two & (head_pad == PAD_BITS'(1))));
  assign take_next  = plan_go & ~head_two & ~padded & next_present;
  assign next_done  = take_next & (next_halves == HALF_BITS'(1)) & (next_pad == '0);
  assign next_stays = take_next & ~next_done;

  // Head lanes in this word
  logic [1:0]             lanes_here;
  logic [10:0]            base_word;
  logic [10:0]            base_next;
  logic [OFFSET_BITS-1:0] base_next_to_end;
  logic                   base_index;
  logic [1:0]             lane_position;
  logic [10:0]            step_word;
  logic [OFFSET_BITS-1:0] step_next_to_end;

  always_comb begin
    if (head_idle) begin
      lanes_here = 2'd0;
    end else if (head_fresh) begin
      lanes_here = {1'b0, head_two};
    end else begin
      lanes_here = head_two ? 2'd2 : 2'd1;
    end
  end

  assign base_word        = head_fresh ? head_start_word  : lane_word;
  assign base_next        = head_fresh ? head_start_next  : lane_next;
  assign base_next_to_end = head_fresh ? head_next_to_end : lane_next_to_end;
  assign base_index       = head_fresh ? head_start_lane  : lane_index;
  assign lane_position    = {1'b0, base_index} + lanes_here;

  assign step_word        = (base_next_to_end == '0) ? base_next - RING_BACK : base_next + 11'd1;
  assign step_next_to_end = (base_next_to_end == '0) ? LAST_OFFSET : base_next_to_end - OFFSET_BITS'(1);

  // A lane in the upper half finishes its word unless it ends the fragment.
  // The fragment's last lane finishes its word only with finish_last.
  logic       first_used;
  logic       second_used;
  logic       first_last;
  logic       second_last;
  logic       first_finish;
  logic       second_finish;

  assign first_used    = (lanes_here != 2'd0);
  assign second_used   = (lanes_here == 2'd2);
  assign first_last    = lanes_end & (lanes_here == 2'd1);
  assign second_last   = lanes_end & second_used;
  assign first_finish  = first_used & (first_last ? head_finish_last : base_index);
  assign second_finish = second_used & (second_last ? head_finish_last : ~base_index);

  // Word halves
  logic [1:0]  half0_type;
  logic [1:0]  half1_type;
  logic        half1_valid;
  logic        half1_lane;
  logic        half1_header;
  logic [1:0]  half1_select;
  logic [2:0]  half1_bytes;
  logic        half1_open;
  logic [21:0] half0_fields;
  logic [21:0] half1_fields;

  always_comb begin
    if (head_idle) begin
      half0_type = (head_fresh & head_frame_start) ? 2'd3 : 2'd0;
    end else if (head_fresh) begin
      half0_type = head_frame_start ? 2'd3 : 2'd2;
    end else begin
      half0_type = 2'd1;
    end
  end

  always_comb begin
    if (head_two) begin
      half1_type   = head_idle ? 2'd0 : 2'd1;
      half1_lane   = ~head_idle;
      half1_header = 1'b0;
      half1_select = {1'b0, base_index} + {1'b0, ~head_fresh};
      half1_bytes  = (remaining == HALF_BITS'(2)) ? head_bytes[2:0] : 3'd0;
      half1_open   = (remaining == HALF_BITS'(2)) & head_open_after & ~padded;
      half1_fields = {head_dest, head_last, head_aborted, head_bytes};
    end else if (padded) begin
      half1_type   = 2'd0;
      half1_lane   = 1'b0;
      half1_header = 1'b0;
      half1_select = 2'd0;
      half1_bytes  = 3'd0;
      half1_open   = (head_pad == PAD_BITS'(1)) & head_open_after;
      half1_fields = {head_dest, head_last, head_aborted, head_bytes};
    end else begin
      half1_type   = next_frame_start ? 2'd3 : (next_fill ? 2'd0 : 2'd2);
      half1_lane   = 1'b0;
      half1_header = ~next_fill;
      half1_select = 2'd0;
      half1_bytes  = 3'd0;
      half1_open   = (next_halves == HALF_BITS'(1)) & (next_pad == '0) & next_open_after;
      half1_fields = {next_dest, next_last, next_aborted, next_bytes};
    end
  end

  assign half1_valid  = head_two | padded | next_present;
  assign half0_fields = {head_dest, head_last, head_aborted, head_bytes};

  // Planner state. count_fresh is a copy of head_fresh that drives only the
  // count of halves left, so that the count path does not carry the load of
  // the wide lane pointer multiplexers.
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      desc_read_ptr  <= 4'd0;
      head_select    <= FIFO_ENTRIES'(1);
      head_fresh     <= 1'b1;
      count_fresh    <= 1'b1;
      head_padding   <= 1'b0;
      head_left      <= '0;
      words_launched <= 4'd0;
      pops_seen      <= 4'd0;
    end else begin
      pops_seen <= queue_pops;
      if (plan_go) begin
        desc_read_ptr  <= desc_read_ptr + {3'd0, head_done} + {3'd0, next_done};
        if (next_done) begin
          head_select <= {next_select[FIFO_ENTRIES-2:0], next_select[FIFO_ENTRIES-1]};
        end else if (head_done) begin
          head_select <= next_select;
        end
        words_launched <= words_launched + 4'd1;
        if (!head_done) begin
          head_fresh  <= 1'b0;
          count_fresh <= 1'b0;
          if (lanes_end) begin
            head_padding <= 1'b1;
            head_left    <= head_two ? HALF_BITS'(head_pad) : HALF_BITS'(head_pad - PAD_BITS'(1));
          end else begin
            head_left    <= remaining - HALF_BITS'(2);
          end
        end else if (next_stays) begin
          head_fresh   <= 1'b0;
          count_fresh  <= 1'b0;
          head_padding <= (next_halves == HALF_BITS'(1));
          head_left    <= (next_halves == HALF_BITS'(1)) ? HALF_BITS'(next_pad) : next_halves - HALF_BITS'(1);
        end else begin
          head_fresh   <= 1'b1;
          count_fresh  <= 1'b1;
          head_padding <= 1'b0;
        end
      end
    end
  end

  // Lane pointer of the head
  always_ff @(posedge clk_div2) begin
    if (plan_go) begin
      if (next_stays) begin
        lane_word        <= next_start_word;
        lane_next        <= next_start_next;
        lane_next_to_end <= next_next_to_end;
        lane_index       <= next_start_lane;
      end else if (lane_position[1]) begin
        lane_word        <= base_next;
        lane_next        <= step_word;
        lane_next_to_end <= step_next_to_end;
        lane_index       <= lane_position[0];
      end else begin
        lane_word        <= base_word;
        lane_next        <= base_next;
        lane_next_to_end <= base_next_to_end;
        lane_index       <= lane_position[0];
      end
    end
  end

  // The read request goes out unregistered, because the queue memory samples
  // it at the same edge that registers the word plan.
  assign qr_valid  = plan_go & first_used;
  assign qr_word_a = base_word;
  assign qr_word_b = base_next;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      plan_valid <= 1'b0;
    end else begin
      plan_valid <= plan_go;
    end
  end

  always_ff @(posedge clk_div2) begin
    plan_half_valid  <= {half1_valid, 1'b1};
    plan_half_type   <= {half1_type, half0_type};
    plan_half_header <= {half1_header, ~head_fill & head_fresh};
    plan_half_lane   <= {half1_lane, ~head_idle & ~head_fresh};
    plan_half_select <= {half1_select, 1'b0, base_index};
    plan_half_bytes  <= {half1_bytes, (remaining == HALF_BITS'(1)) ? head_bytes[2:0] : 3'd0};
    plan_half_open   <= {half1_open, (remaining == HALF_BITS'(1)) & head_open_after & ~padded};
    plan_half_fields <= {half1_fields, half0_fields};
  end

  // --------------------------------------------------------------------------
  // Finished words (clk_div2)
  // --------------------------------------------------------------------------
  // Finished words enter the queue at the edge after the read request was
  // sampled, so freed_valid rises only after the word's read slot.
  logic [1:0] finish_delay_count;
  logic [5:0] finish_delay_dest;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      finish_delay_count <= 2'd0;
    end else begin
      finish_delay_count <= plan_go ? {1'b0, first_finish} + {1'b0, second_finish} : 2'd0;
    end
  end

  always_ff @(posedge clk_div2) begin
    finish_delay_dest <= head_dest;
  end

  // Words are finished up to two per cycle but freed one per cycle. The
  // backlog stays below half a word per destination, hence NUM_DEST / 2
  // entries and a margin.
  logic [5:0]             finish_dest [FINISH_ENTRIES];
  logic [FINISH_BITS-1:0] finish_write_index;
  logic [FINISH_BITS-1:0] finish_write_second;
  logic [FINISH_BITS-1:0] finish_write_after;
  logic [FINISH_BITS-1:0] finish_read_index;
  logic [COUNT_BITS-1:0]  finish_count;
  logic                   finish_pop;

  function automatic logic [FINISH_BITS-1:0] finish_step(
    input logic [FINISH_BITS-1:0] index,
    input logic [1:0]             amount
  );
    logic [FINISH_BITS:0] sum;
    sum = {1'b0, index} + (FINISH_BITS + 1)'(amount);
    if (sum >= (FINISH_BITS + 1)'(FINISH_ENTRIES)) begin
      sum = sum - (FINISH_BITS + 1)'(FINISH_ENTRIES);
    end
    return sum[FINISH_BITS-1:0];
  endfunction

  assign finish_pop          = (finish_count != '0);
  assign finish_write_second = finish_step(finish_write_index, 2'd1);
  assign finish_write_after  = finish_step(finish_write_index, finish_delay_count);

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      finish_write_index <= '0;
      finish_read_index  <= '0;
      finish_count       <= '0;
    end else begin
      finish_write_index <= finish_write_after;
      finish_read_index  <= finish_step(finish_read_index, {1'b0, finish_pop});
      finish_count       <= finish_count + COUNT_BITS'(finish_delay_count) - COUNT_BITS'(finish_pop);
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int i = 0; i < FINISH_ENTRIES; i++) begin
      if ((finish_delay_count != 2'd0 && finish_write_index == FINISH_BITS'(i))
          || (finish_delay_count == 2'd2 && finish_write_second == FINISH_BITS'(i))) begin
        finish_dest[i] <= finish_delay_dest;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_div2) begin
      assert (finish_count + COUNT_BITS'(finish_delay_count) <= COUNT_BITS'(FINISH_ENTRIES))
        else $error("dequeue: finished word queue overflow");
    end
  end

  // --------------------------------------------------------------------------
  // Pending frame slots (clk_div2)
  // --------------------------------------------------------------------------
  // A slot read by the scheduler waits here for the next word credit of its
  // destination, or goes with one that is registered at the same edge. The
  // word credit of a cycle leaves before its drop credit, so it takes the slot
  // first.
  logic                    slot_read;
  logic                    slot_seen;
  logic [NUM_DEST-1:0]     slot_read_select;
  logic [PENDING_BITS-1:0] slots_pending [NUM_DEST];
  logic [PENDING_BITS-1:0] slots_ready   [NUM_DEST];
  logic [5:0]              credit_next_dest;
  logic [NUM_DEST-1:0]     word_select;
  logic [NUM_DEST-1:0]     drop_select;
  logic [NUM_DEST-1:0]     word_takes;
  logic [NUM_DEST-1:0]     drop_takes;

  // A clk_div4 pulse is seen at two clk_div2 edges and taken at the first.
  // slot_seen marks the second; the phase flag would put a clk_core register
  // at the start of this long path.
  assign slot_read        = slot_freed_valid & ~slot_seen;
  assign slot_read_select = slot_read ? (NUM_DEST'(1) << slot_freed_dest) : '0;
  assign credit_next_dest = finish_dest[finish_read_index];
  assign word_select      = finish_pop ? (NUM_DEST'(1) << credit_next_dest) : '0;
  assign drop_select      = (drop_credit_valid & ~drop_credit_frame) ? (NUM_DEST'(1) << drop_credit_dest) : '0;

  always_comb begin
    for (int d = 0; d < NUM_DEST; d++) begin
      slots_ready[d] = slots_pending[d] + PENDING_BITS'(slot_read_select[d]);
      word_takes[d]  = word_select[d] & (slots_ready[d] != '0);
      drop_takes[d]  = drop_select[d] & (slots_ready[d] > PENDING_BITS'(word_select[d]));
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      slot_seen <= 1'b0;
    end else begin
      slot_seen <= slot_read;
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int d = 0; d < NUM_DEST; d++) begin
      if (rst_div2) begin
        slots_pending[d] <= '0;
      end else begin
        slots_pending[d] <= slots_ready[d] - PENDING_BITS'(word_takes[d]) - PENDING_BITS'(drop_takes[d]);
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_div2) begin
      for (int d = 0; d < NUM_DEST; d++) begin
        assert (!(slot_read_select[d] && slots_pending[d] == PENDING_BITS'(SLOTS)))
          else $error("dequeue: more than %0d frame slots pending for destination %0d", SLOTS, d);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Freed words and credit slots (clk_div2)
  // --------------------------------------------------------------------------
  logic       word_credit_valid;
  logic [5:0] word_credit_dest;
  logic       word_credit_frame;
  logic       drop_slot_valid;
  logic [5:0] drop_slot_dest;
  logic       drop_slot_frame;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      word_credit_valid <= 1'b0;
      word_credit_dest  <= 6'd0;
      word_credit_frame <= 1'b0;
      drop_slot_valid   <= 1'b0;
      drop_slot_dest    <= 6'd0;
      drop_slot_frame   <= 1'b0;
    end else begin
      word_credit_valid <= finish_pop;
      word_credit_dest  <= finish_pop ? credit_next_dest : 6'd0;
      word_credit_frame <= |word_takes;
      drop_slot_valid   <= drop_credit_valid;
      drop_slot_dest    <= drop_credit_valid ? drop_credit_dest : 6'd0;
      drop_slot_frame   <= drop_credit_frame | (|drop_takes);
    end
  end

  assign freed_valid = word_credit_valid;
  assign freed_dest  = word_credit_dest;

  // --------------------------------------------------------------------------
  // Credit pins (clk_core)
  // --------------------------------------------------------------------------
  // The word credit leaves at the middle edge of the clk_div2 cycle and the
  // drop credit at its end, so both slots drain in every clk_div2 cycle.
  logic credit_valid_q;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      credit_valid_q <= 1'b0;
      credit_dest    <= 6'd0;
      credit_frame   <= 1'b0;
    end else if (div2_edge_next) begin
      credit_valid_q <= drop_slot_valid;
      credit_dest    <= drop_slot_dest;
      credit_frame   <= drop_slot_valid & drop_slot_frame;
    end else begin
      credit_valid_q <= word_credit_valid;
      credit_dest    <= word_credit_dest;
      credit_frame   <= word_credit_valid & word_credit_frame;
    end
  end

  // The reset asserts asynchronously, so no credit leaves in the first cycle
  // of rst_n.
  assign credit_valid = credit_valid_q & ~rst_core;

endmodule
