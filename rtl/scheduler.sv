// ----------------------------------------------------------------------------
// scheduler.sv  Map walk and fragment descriptor issue
// ----------------------------------------------------------------------------
module scheduler #(
  parameter int NUM_DEST = 64
) (
  input  logic                  clk,
  input  logic                  rst,

  // Write side counts and slot release
  input  logic [NUM_DEST*8-1:0] written_words,
  input  logic [NUM_DEST*4-1:0] closed_frames,
  input  logic [1:0]            close_valid,
  input  logic [11:0]           close_dest,
  input  logic [5:0]            close_frame,
  input  logic [29:0]           close_length,
  output logic                  slot_freed_valid,
  output logic [5:0]            slot_freed_dest,

  // Length memory
  output logic                  lr_valid,
  output logic [7:0]            lr_slot,
  input  logic [14:0]           lr_data,

  // Map pages
  output logic                  rd_valid,
  output logic                  rd_page,
  output logic [7:0]            rd_entry,
  input  logic [31:0]           rd_data,
  input  logic [31:0]           entry0_active,
  input  logic [31:0]           entry0_shadow,
  input  logic [31:0]           entry1_active,
  input  logic [31:0]           entry1_shadow,

  // Output side
  input  logic [7:0]            taken_words,
  input  logic                  frame_sync_div4,

  // Descriptors to dequeue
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

  // Configuration and status
  input  logic [17:0]           frame_words,
  input  logic [8:0]            superframe,
  input  logic                  swap_request,
  output logic                  swap_done,
  output logic                  map_valid,
  output logic                  active_page,
  output logic                  overrun_set
);

  // --------------------------------------------------------------------------
  // Parameters and types
  // --------------------------------------------------------------------------
  localparam int DEPTH            = 2 * (768 / NUM_DEST);
  localparam int SLOTS            = 256 / NUM_DEST;
  localparam int INDEX_W          = $clog2(DEPTH);
  localparam int SLOT_W           = $clog2(SLOTS);
  localparam bit SLOT_FROM_COUNT  = (8 % SLOTS) == 0;
  localparam int IN_FLIGHT_LIMIT  = 48;
  localparam int IN_FLIGHT_LOW    = 32;
  localparam int FILL_MAX         = 8;
  localparam int FILL_PENDING     = 4;
  localparam int LENGTH_WAIT      = 26;
  localparam int LENGTH_WAIT_NEXT = 22;
  localparam int MIN_ALLOC        = 8;
  localparam int FRAME_GUARD      = 40;
  localparam int LENGTH_LATENCY   = 1;
  localparam int LOOKAHEAD        = 6;
  localparam int QUEUE_ENTRIES    = 4;
  localparam int DESC_ENTRIES     = 8;
  localparam int HOLD_COVER       = 35;
  localparam int SHORT_MARK       = 29;
  localparam int PAD_END          = 8;
  localparam int PAD_FRAME        = 4;

  // Counts are kept only as wide as their comparisons need: a frame's lanes
  // still to send always fit the ring, so lanes are counted modulo 128; word
  // and frame counts are compared with the write side modulo 64 and 8.
  // A parked length is the first uncommitted frame's, with its slot released
  // while the destination was outside the walk's stages.
  typedef struct packed {
    logic               parked;
    logic               parked_aborted;
    logic [2:0]         parked_tail;
    logic [6:0]         parked_lanes;
    logic [SLOT_W-1:0]  slot;
    logic [2:0]         committed;
    logic               aborted;
    logic [2:0]         tail;
    logic [6:0]         lanes;
    logic               known;
    logic               lane;
    logic [5:0]         word_count;
    logic [INDEX_W-1:0] index;
  } context_t;

  typedef struct packed {
    logic        idle;
    logic        first;
    logic        final_map;
    logic [5:0]  dest;
    logic [15:0] size;
  } entry_t;

  localparam int CONTEXT_W = $bits(context_t);
  localparam int PARKED_W  = 12;

  function automatic logic [SLOT_W-1:0] first_slot(logic [2:0] committed, logic [SLOT_W-1:0] slot);
    if (SLOT_FROM_COUNT) begin
      return SLOT_W'(committed % SLOTS);
    end
    return slot;
  endfunction

  function automatic logic [SLOT_W-1:0] slot_after(logic [SLOT_W-1:0] slot);
    if (slot == SLOT_W'(SLOTS - 1)) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  function automatic entry_t map_entry(logic last, logic [5:0] dest, logic [15:0] size, logic [7:0] index, logic first);
    entry_t entry;
    entry.idle      = 1'b0;
    entry.first     = first;
    entry.final_map = last | (index == 8'd255);
    entry.dest      = dest;
    entry.size      = (size < 16'(MIN_ALLOC)) ? 16'(MIN_ALLOC) : size;
    return entry;
  endfunction

  function automatic logic [6:0] saturate7(logic [17:0] value);
    return (value > 18'd127) ? 7'd127 : value[6:0];
  endfunction

  // --------------------------------------------------------------------------
  // Frame plan
  // --------------------------------------------------------------------------
  // Until a frame start is seen the plan predicts the page of the next frame,
  // so its first allocation can be preloaded; after it the plan is the page
  // that the frame start has made active. The clip limit is taken with the
  // plan, so one frame is walked with one FRAME_WORDS value.
  logic        frame_sync_q;
  logic        start_pending;
  logic        first_frame;
  logic [8:0]  frame_in_superframe;
  logic        active_page_q;
  logic        map_valid_q;
  logic        swap_done_q;
  logic        frame_open;
  logic        preload_issued;

  logic [8:0]  superframe_length;
  logic        boundary_next;
  logic        swap_next;
  logic        start_now;
  logic        plan_page;
  logic        plan_valid;
  logic [17:0] frame_limit;

  assign superframe_length = (superframe == 9'd0) ? 9'd1 : superframe;
  assign boundary_next     = first_frame | (({1'b0, frame_in_superframe} + 10'd1) >= {1'b0, superframe_length});
  assign swap_next         = boundary_next & swap_request & ~swap_done_q;
  assign start_now         = start_pending | frame_sync_q;
  assign plan_page         = start_pending ? active_page_q : (active_page_q ^ swap_next);
  assign plan_valid        = start_pending ? map_valid_q : (map_valid_q | swap_next);
  assign frame_limit       = (frame_words > 18'(FRAME_GUARD)) ? (frame_words - 18'(FRAME_GUARD)) : 18'd1;

  // --------------------------------------------------------------------------
  // Declarations of the walk stages
  // --------------------------------------------------------------------------
  // Map fetch
  logic        fetch_generation;
  logic        fetch_page;
  logic        fetch_map_valid;
  logic [17:0] fetch_limit;
  logic [7:0]  fetch_index;
  logic        fetch_reading;
  logic        fetch_last_seen;
  logic        read_generation;
  logic        return_valid;
  logic        return_generation;
  logic [7:0]  return_index;

  // Restart of the walk at entry 0
  logic        restart;
  logic        restart_planned;
  logic        restart_direct;
  entry_t      restart_entry;
  entry_t      restart_second;
  logic        restart_more;
  logic        restart_through;
  logic [2:0]  restart_count;
  logic [18:0] restart_clipped;
  logic        restart_final;
  logic        restart_overrun;
  logic [17:0] restart_alloc;

  // Entry queue
  entry_t      queue_entry [QUEUE_ENTRIES];
  logic [2:0]  queue_count;
  entry_t      queue_head;

  // Next allocation
  logic        next_valid;
  logic [5:0]  next_dest;
  logic        next_first;
  logic        next_idle;
  logic        next_final;
  logic        next_overrun;
  logic [17:0] next_alloc;
  context_t    next_context;
  logic        next_settled;
  logic        next_viewed;
  logic [5:0]  next_written;
  logic [2:0]  next_closed;
  logic [2:0]  next_closed_view;
  logic [18:0] last_end;

  // Current allocation
  logic        cur_valid;
  logic [5:0]  cur_dest;
  logic        cur_waiting;
  logic        cur_idle;
  logic        cur_final;
  logic [17:0] cur_left;
  context_t    cur_context;
  logic [5:0]  cur_written_q;
  logic [2:0]  cur_closed_q;
  logic [5:0]  cur_written;
  logic [2:0]  cur_closed;
  logic        cur_loaded;
  logic        expect_first;

  // Length lookahead
  logic [LOOKAHEAD-1:0] lookahead_valid;
  logic [5:0]         lookahead_dest    [LOOKAHEAD];
  logic [SLOT_W-1:0]  lookahead_slot    [LOOKAHEAD];
  logic [6:0]         lookahead_lanes   [LOOKAHEAD];
  logic [2:0]         lookahead_tail    [LOOKAHEAD];
  logic [LOOKAHEAD-1:0] lookahead_aborted;
  logic               lookahead_held    [LOOKAHEAD];
  logic               request_valid     [LENGTH_LATENCY+1];
  logic [5:0]         request_dest      [LENGTH_LATENCY+1];
  logic [SLOT_W-1:0]  request_slot      [LENGTH_LATENCY+1];
  logic               request_release   [LENGTH_LATENCY+1];
  logic [2:0]         request_frame     [LENGTH_LATENCY+1];

  // Issue accounting
  logic [7:0]  issued_words;
  logic [7:0]  taken_q;
  logic [3:0]  desc_used_q;
  logic        desc_valid_prior;

  // --------------------------------------------------------------------------
  // Context array
  // --------------------------------------------------------------------------
  context_t context_next;
  localparam int VIEWS = 2;

  context_t                   context_read;
  logic                       writeback_valid;
  logic                       park_valid;
  logic [5:0]                 park_dest;
  logic [PARKED_W-1:0]        park_data;
  logic [VIEWS*6-1:0]         upcoming_dest;
  logic [VIEWS*CONTEXT_W-1:0] upcoming_view;

  assign writeback_valid = cur_valid;

  scheduler_context #(
    .NUM_DEST (NUM_DEST),
    .WIDTH    (CONTEXT_W),
    .PARKED_W (PARKED_W),
    .VIEWS    (VIEWS)
  ) u_context (
    .clk         (clk),
    .rst         (rst),
    .write_valid (writeback_valid),
    .write_dest  (cur_dest),
    .write_data  (context_next),
    .park_valid  (park_valid),
    .park_dest   (park_dest),
    .park_data   (park_data),
    .read_dest   (restart_direct ? restart_entry.dest : queue_head.dest),
    .read_data   (context_read),
    .view_dest   (upcoming_dest),
    .view_data   (upcoming_view)
  );

  // --------------------------------------------------------------------------
  // Views of the write side counts
  // --------------------------------------------------------------------------
  // Both views are registered every cycle from their own stage's destination.
  // In the cycle after a load the current stage takes the view that was made
  // for it while it was the next stage. A restart clears the next stage, so
  // its view is made instead for an entry 0 that loads straight into the
  // current stage.
  logic [5:0] view_next_dest;
  logic [2:0] view_next_closed;

  assign view_next_dest   = restart_direct ? restart_entry.dest : next_dest;
  assign view_next_closed = closed_frames[view_next_dest*4 +: 3];

  assign cur_written = cur_loaded ? next_written : cur_written_q;
  assign cur_closed  = cur_loaded ? next_closed : cur_closed_q;

  always_ff @(posedge clk) begin
    cur_written_q <= written_words[cur_dest*8 +: 6];
    cur_closed_q  <= closed_frames[cur_dest*4 +: 3];
    next_written  <= written_words[view_next_dest*8 +: 6];
    next_closed   <= view_next_closed;
  end

  // --------------------------------------------------------------------------
  // Length lookahead match
  // --------------------------------------------------------------------------
  // The length of the current destination's first uncommitted frame is held
  // in cur_length. Its next value is looked up in parallel for the three keys
  // the current stage can have in the next cycle, so the fragment path starts
  // from a register. A length returning from the memory is also used at once.
  logic [SLOT_W-1:0]    cur_slot;
  logic [SLOT_W-1:0]    cur_slot_after;
  logic [SLOT_W-1:0]    cur_slot_third;
  logic [SLOT_W-1:0]    next_slot;
  logic [SLOT_W-1:0]    next_slot_after;
  logic                 cur_length_valid;
  logic [6:0]           cur_length_lanes;
  logic [2:0]           cur_length_tail;
  logic                 cur_length_aborted;
  logic                 return_hit;
  logic [6:0]           return_lanes;
  logic [2:0]           return_tail;
  logic [LOOKAHEAD-1:0] hit_vector;
  logic                 hit;
  logic [6:0]           hit_lanes;
  logic [2:0]           hit_tail;
  logic                 hit_aborted;

  typedef struct packed {
    logic       found;
    logic [6:0] lanes;
    logic [2:0] tail;
    logic       aborted;
  } length_t;

  length_t length_same;
  length_t length_after;
  length_t length_next;

  assign cur_slot        = first_slot(cur_context.committed, cur_context.slot);
  assign cur_slot_after  = slot_after(cur_slot);
  assign cur_slot_third  = slot_after(cur_slot_after);
  assign next_slot       = first_slot(next_context.committed, next_context.slot);
  assign next_slot_after = slot_after(next_slot);
  assign return_lanes    = 7'((15'(lr_data[13:0]) + 15'd7) >> 3);
  assign return_tail     = lr_data[2:0] - 3'd1;
  assign return_hit      = request_valid[LENGTH_LATENCY]
                        & (request_dest[LENGTH_LATENCY] == cur_dest)
                        & (request_slot[LENGTH_LATENCY] == cur_slot);

  function automatic length_t find_length(logic [5:0] dest, logic [SLOT_W-1:0] slot,
                                          logic ret_valid, logic [5:0] ret_dest, logic [SLOT_W-1:0] ret_slot,
                                          logic [6:0] ret_lanes, logic [2:0] ret_tail, logic ret_aborted,
                                          logic [LOOKAHEAD-1:0] entry_valid, logic [5:0] entry_dest [LOOKAHEAD],
                                          logic [SLOT_W-1:0] entry_slot [LOOKAHEAD], logic [6:0] entry_lanes [LOOKAHEAD],
                                          logic [2:0] entry_tail [LOOKAHEAD], logic [LOOKAHEAD-1:0] entry_aborted);
    length_t result;
    result.found   = ret_valid && ret_dest == dest && ret_slot == slot;
    result.lanes   = ret_lanes;
    result.tail    = ret_tail;
    result.aborted = ret_aborted;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (entry_valid[i] && entry_dest[i] == dest && entry_slot[i] == slot) begin
        result.found   = 1'b1;
        result.lanes   = entry_lanes[i];
        result.tail    = entry_tail[i];
        result.aborted = entry_aborted[i];
      end
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Lengths of frames closed in the last clk_div4 cycle
  // --------------------------------------------------------------------------
  // They arrive with the counts that show the closes and are matched by frame
  // number, since a slot may already hold a later frame of the destination.
  logic [1:0]  bypass_valid;
  logic [5:0]  bypass_dest   [2];
  logic [2:0]  bypass_frame  [2];
  logic [14:0] bypass_length [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        bypass_valid[b] <= 1'b0;
      end else begin
        bypass_valid[b] <= close_valid[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      bypass_dest[b]   <= close_dest[6*b +: 6];
      bypass_frame[b]  <= close_frame[3*b +: 3];
      bypass_length[b] <= close_length[15*b +: 15];
    end
  end

  function automatic length_t find_closed(logic [5:0] dest, logic [2:0] frame,
                                          logic [1:0] entry_valid, logic [5:0] entry_dest [2],
                                          logic [2:0] entry_frame [2], logic [14:0] entry_length [2]);
    length_t result;
    result = '0;
    for (int b = 0; b < 2; b++) begin
      if (entry_valid[b] && entry_dest[b] == dest && entry_frame[b] == frame) begin
        result.found   = 1'b1;
        result.lanes   = 7'((15'(entry_length[b][13:0]) + 15'd7) >> 3);
        result.tail    = entry_length[b][2:0] - 3'd1;
        result.aborted = entry_length[b][14];
      end
    end
    return result;
  endfunction

  length_t closed_same;
  length_t closed_after;
  length_t closed_next;
  length_t closed_restart;
  length_t length_same_read;
  length_t length_after_read;
  length_t length_next_read;
  length_t length_restart;
  length_t length_restart_read;

  assign closed_same  = find_closed(cur_dest, cur_context.committed, bypass_valid, bypass_dest, bypass_frame, bypass_length);
  assign closed_after = find_closed(cur_dest, cur_context.committed + 3'd1, bypass_valid, bypass_dest, bypass_frame, bypass_length);
  assign closed_next  = find_closed(next_dest, next_context.committed, bypass_valid, bypass_dest, bypass_frame, bypass_length);
  assign closed_restart = find_closed(restart_entry.dest, context_read.committed, bypass_valid, bypass_dest, bypass_frame,
                                      bypass_length);

  assign length_same  = closed_same.found ? closed_same : length_same_read;
  assign length_after = closed_after.found ? closed_after : length_after_read;
  assign length_next  = closed_next.found ? closed_next : length_next_read;
  assign length_restart = closed_restart.found ? closed_restart : length_restart_read;

  function automatic length_t parked_length(context_t entry);
    length_t result;
    result.found   = 1'b1;
    result.lanes   = entry.parked_lanes;
    result.tail    = entry.parked_tail;
    result.aborted = entry.parked_aborted;
    return result;
  endfunction

  length_t length_same_found;
  length_t length_next_found;
  length_t length_restart_found;
  logic [SLOT_W-1:0] restart_slot;

  assign length_same_read  = cur_context.parked ? parked_length(cur_context) : length_same_found;
  assign length_next_read  = next_context.parked ? parked_length(next_context) : length_next_found;
  assign length_restart_read = context_read.parked ? parked_length(context_read) : length_restart_found;

  assign length_same_found = find_length(cur_dest, cur_slot, request_valid[LENGTH_LATENCY], request_dest[LENGTH_LATENCY],
                                    request_slot[LENGTH_LATENCY], return_lanes, return_tail, lr_data[14], lookahead_valid, lookahead_dest,
                                    lookahead_slot, lookahead_lanes, lookahead_tail, lookahead_aborted);
  assign length_after_read = find_length(cur_dest, cur_slot_after, request_valid[LENGTH_LATENCY], request_dest[LENGTH_LATENCY],
                                    request_slot[LENGTH_LATENCY], return_lanes, return_tail, lr_data[14], lookahead_valid, lookahead_dest,
                                    lookahead_slot, lookahead_lanes, lookahead_tail, lookahead_aborted);
  assign length_next_found = find_length(next_dest, next_slot, request_valid[LENGTH_LATENCY], request_dest[LENGTH_LATENCY],
                                    request_slot[LENGTH_LATENCY], return_lanes, return_tail, lr_data[14], lookahead_valid, lookahead_dest,
                                    lookahead_slot, lookahead_lanes, lookahead_tail, lookahead_aborted);
  // Allocation 0 loaded straight into the current stage takes its length
  // from the context read, so the frame-start descriptor can carry data.
  assign restart_slot         = first_slot(context_read.committed, context_read.slot);
  assign length_restart_found = find_length(restart_entry.dest, restart_slot, request_valid[LENGTH_LATENCY],
                                    request_dest[LENGTH_LATENCY], request_slot[LENGTH_LATENCY], return_lanes, return_tail,
                                    lr_data[14], lookahead_valid, lookahead_dest, lookahead_slot, lookahead_lanes,
                                    lookahead_tail, lookahead_aborted);

  always_comb begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      hit_vector[i] = lookahead_valid[i] && lookahead_dest[i] == cur_dest && lookahead_slot[i] == cur_slot;
    end
  end

  always_comb begin
    hit         = 1'b1;
    hit_lanes   = cur_length_lanes - cur_context.lanes;
    hit_tail    = cur_length_tail;
    hit_aborted = cur_length_aborted;
    if (!cur_length_valid && return_hit) begin
      hit_lanes   = return_lanes - cur_context.lanes;
      hit_tail    = return_tail;
      hit_aborted = lr_data[14];
    end else if (!cur_length_valid) begin
      hit         = closed_same.found;
      hit_lanes   = closed_same.lanes - cur_context.lanes;
      hit_tail    = closed_same.tail;
      hit_aborted = closed_same.aborted;
    end
  end

  // --------------------------------------------------------------------------
  // Data available to the current destination
  // --------------------------------------------------------------------------
  // Every written word of an open frame is full, because the write side counts
  // a frame's last word and its close at the same edge.
  logic [2:0]  closed_ahead;
  logic        frame_closed;
  logic        cur_serves;
  logic        commit;
  logic        known;
  logic [6:0]  known_lanes;
  logic [2:0]  known_tail;
  logic        known_aborted;
  logic [5:0]  words_ahead;
  logic [6:0]  open_lanes;
  logic        blocked;
  logic [6:0]  avail;
  logic        empty;
  logic [6:0]  left;

  // The idle entry of an invalid map carries destination 0 but sends
  // nothing, so it neither commits nor reads a length. The lengths that it
  // read would be kept with their slots released and hold two lookahead
  // entries for as long as destination 0 stays out of the map.
  assign cur_serves    = cur_valid & ~cur_idle;
  assign closed_ahead  = cur_closed - cur_context.committed;
  assign frame_closed  = closed_ahead != 3'd0;
  assign commit        = cur_serves & ~cur_context.known & hit;
  assign known         = cur_context.known | commit;
  assign known_lanes   = cur_context.known ? cur_context.lanes : hit_lanes;
  assign known_tail    = cur_context.known ? cur_context.tail : hit_tail;
  assign known_aborted = cur_context.known ? cur_context.aborted : hit_aborted;
  assign words_ahead   = cur_written - cur_context.word_count;
  assign open_lanes    = (words_ahead == 6'd0) ? 7'd0 : ({words_ahead, 1'b0} - 7'(cur_context.lane));
  assign blocked       = ~known & frame_closed;
  assign empty         = known & (known_lanes == 7'd0);
  assign left          = saturate7(cur_left);
  assign avail         = known ? known_lanes : (blocked ? 7'd0 : open_lanes);

  // --------------------------------------------------------------------------
  // Fragment and fill sizing
  // --------------------------------------------------------------------------
  logic [6:0] left_minus1;
  logic [6:0] left_minus2;
  logic [6:0] left_minus4;
  logic       alloc_limited;
  logic       pad_ready;
  logic [7:0] end_margin;
  logic       short_close;
  logic       pad_close;
  logic       fill_close;
  logic       hold_one;
  logic       hold_open;
  logic [6:0] frag_lanes;
  logic       frag_last;
  logic       frag_alloc_end;
  logic       frag_ok;
  logic [6:0] frag_words;
  logic       frag_short;
  logic       frag_small;
  logic       frag_tiny;
  logic [3:0] fill_words;

  assign left_minus1 = left - 7'd1;
  assign left_minus2 = left - 7'd2;
  assign left_minus4 = left - 7'd4;

  // A fragment of an open frame holds back one lane rather than leave exactly
  // 3 words, because the frame may end with one lane, and one lane against
  // 3 words leaves an idle word. A rest of 4 words against 2 lanes or more
  // is always filled. Neither lane is held back while idle words follow the
  // fragment to the allocation's end (pad_close), because the words it would
  // keep for that lane go idle in any case. A fill piece with a length
  // awaited covers the rest of a short allocation (fill_close) whenever the
  // short state does not wait for the length.
  always_comb begin
    short_close    = pad_ready & (left < 7'(PAD_END));
    pad_close      = short_close & end_margin[7];
    fill_close     = short_close & (end_margin[7] | blocked);
    alloc_limited  = avail >= left_minus1;
    hold_one       = ~alloc_limited & (avail == left_minus2) & (avail >= 7'd2) & ~pad_close;
    hold_open      = ~alloc_limited & ~known & (left > 7'd4) & (avail == left_minus4) & (avail >= 7'd2) & ~pad_close;
    frag_lanes     = avail;
    frag_last      = known;
    frag_alloc_end = 1'b0;
    if (empty) begin
      frag_lanes     = 7'd0;
      frag_last      = 1'b1;
      frag_alloc_end = left == 7'd1;
    end else if (alloc_limited) begin
      frag_lanes     = left_minus1;
      frag_last      = known & (avail == left_minus1);
      frag_alloc_end = 1'b1;
    end else if (hold_one || hold_open) begin
      frag_lanes     = avail - 7'd1;
      frag_last      = 1'b0;
    end
  end

  assign frag_ok    = empty | (frag_lanes != 7'd0);
  assign frag_words = frag_lanes + 7'd1;
  assign frag_short = (frag_words < 7'd4) & ~frag_last & ~frag_alloc_end;
  assign frag_small = (frag_words <= 7'(FILL_MAX)) & ~frag_last & ~frag_alloc_end;
  assign frag_tiny  = (frag_words < 7'd5) & ~frag_last & ~frag_alloc_end;

  // While a length read is outstanding the fill covers one clk_div4 cycle of
  // output only, so the fragment behind it follows as soon as possible.
  // Otherwise the last 9 words of an allocation go as one piece: split as 7
  // and 2 behind a one-lane fragment, an 11-word allocation would take three
  // descriptors, fewer than 4 words each, and the output would run dry.
  logic [3:0] fill_cap;
  logic       starting;
  logic       length_arriving;

  assign fill_cap = blocked ? 4'(FILL_PENDING) : 4'(FILL_MAX);

  // A frame-start piece whose length arrives in the next cycle is the
  // frame-start word alone, so the data follows it at once.
  always_comb begin
    if (fill_close) begin
      fill_words = left[3:0];
    end else if (starting && blocked && length_arriving) begin
      fill_words = 4'd1;
    end else if (left > 7'(fill_cap) + 7'd1) begin
      fill_words = fill_cap;
    end else if (left == 7'(fill_cap) + 7'd1) begin
      fill_words = blocked ? fill_cap - 4'd1 : left[3:0];
    end else begin
      fill_words = left[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Issue decision
  // --------------------------------------------------------------------------
  logic [7:0]  in_flight;
  logic [5:0]  hold_cover;
  logic [5:0]  hold_cover_next;
  logic [7:0]  old_words;
  logic [5:0]  hold_step;
  logic [7:0]  hold_base;
  logic [7:0]  hold_margin;
  logic [7:0]  short_base;
  logic [7:0]  short_margin;
  logic [3:0]  desc_queued;
  logic        desc_backlog;
  logic        room;
  logic        tag_mismatch;
  logic        cut_now;
  logic        close_due;
  logic        closing;
  logic        walking;
  logic        serve;
  logic        use_frag;
  logic        wait_fill;
  logic        wait_length;
  logic        frame_follows;
  logic        pad;
  logic [6:0]  pad_total;
  logic        issue;
  logic        issue_frag;
  logic [6:0]  issue_words;
  logic [17:0] left_after;
  logic        alloc_done;
  logic        open_after;

  // The queue count from the dequeue is two cycles old and misses the two
  // descriptors pushed since, so they are added. Pops only lower the count,
  // so the sum never understates the queue.
  assign in_flight    = issued_words - taken_q;
  assign desc_queued  = desc_used_q + 4'(desc_valid) + 4'(desc_valid_prior);
  assign desc_backlog = desc_queued >= 4'(DESC_ENTRIES / 2);
  assign room         = (in_flight < 8'(IN_FLIGHT_LIMIT)) & (desc_queued < 4'(DESC_ENTRIES));
  assign tag_mismatch = preload_issued & ((fetch_page != plan_page) | (fetch_map_valid != plan_valid) | (fetch_limit != frame_limit));
  // A frame start that finds the walk in progress cuts it. The walk restarts
  // at once, and the closing piece that ends the old frame is owed until
  // there is room for it.
  assign cut_now      = start_now & ~frame_open;
  assign closing      = cut_now | close_due;
  assign starting     = start_now & frame_open & ~close_due & cur_valid & cur_waiting & preload_issued & ~tag_mismatch;
  assign walking      = cur_valid & ~cur_waiting;
  assign serve        = ~closing & (starting | walking);
  assign use_frag     = ~cur_idle & frag_ok & (~frag_short | hold_one | hold_open | (in_flight >= 8'(IN_FLIGHT_LOW)));

  // A fill piece is pushed only while the output could run short. With more
  // words in flight the scheduler waits for data or a length instead, so that
  // a fragment does not queue behind fill that was pushed too early. A small
  // fragment inside a frame also waits while the words in flight or the
  // descriptors queued are many: the data grows meanwhile, and a queue full
  // of small descriptors would stop the scheduler while the output drains.
  // The last word of an allocation can only be fill, so it never waits.
  // A fragment that holds back one lane is never replaced by fill, because
  // the fill would cover the two words that the held lane is to fill.
  assign wait_fill    = walking & ~cur_idle & (in_flight >= 8'(IN_FLIGHT_LOW)) & (left > 7'd1)
                      & (~use_frag | (frag_small & (in_flight >= 8'(IN_FLIGHT_LOW + FILL_MAX)))
                         | (frag_tiny & desc_backlog));
  // An awaited length is read at once and arrives within two cycles, so the
  // scheduler waits for it while the words in flight cover the wait and the
  // 14 core cycles from a descriptor to the pins, rather than push fill in
  // front of data that is already in the block.
  // The output holds the frame-start word until 40 core cycles after
  // fec_frame_sync, at least HOLD_COVER core cycles after the clk_div4 edge
  // that brings frame_sync_q. Until then the pins take nothing, so the
  // remaining hold counts with the words in flight. The taken count plus
  // LENGTH_WAIT less the hold is registered a cycle ahead, so the issue path
  // sees one subtraction and its sign. The words in flight stay below 66 and
  // the hold below 32, so the difference never wraps. short_base does the
  // same for SHORT_MARK.
  // Words of the old frame still in flight at the frame start leave during
  // the hold, so the hold counts only beyond them. A closing piece pushed
  // later takes its word off too. The rest then falls by 4 a cycle, which
  // undercounts the cover while old words remain and never overcounts it.
  assign old_words       = issued_words + 8'(closing & room) - taken_words;
  assign hold_step       = 6'd4 + 6'(close_due & room);
  assign hold_cover_next = frame_sync_q ? ((old_words >= 8'(HOLD_COVER - 4)) ? 6'd0 : 6'(8'(HOLD_COVER - 4) - old_words))
                                        : ((hold_cover > hold_step) ? hold_cover - hold_step : 6'd0);
  assign hold_margin     = issued_words - hold_base;
  assign short_margin    = issued_words - short_base;
  assign end_margin      = short_margin + 8'(left_minus1[2:0]);
  assign length_arriving = request_valid[0] & (request_dest[0] == cur_dest) & (request_slot[0] == cur_slot);
  // Once the hold is over and the output is short (pad_ready), a wait needs
  // LENGTH_WAIT words in flight even when the length arrives next cycle,
  // because nothing else refills the output queue inside the frame. With
  // fewer than PAD_END words left the short state waits only while the end
  // is not padded (pad_close), and fill covers the rest otherwise.
  assign wait_length     = walking & ~cur_idle & blocked & (left > 7'd1) & ~pad_close
                         & ((in_flight >= (length_arriving ? 8'(LENGTH_WAIT_NEXT) : 8'(LENGTH_WAIT))) | ~hold_margin[7])
                         & (~pad_ready | (hold_cover != 6'd0) | (in_flight >= 8'(LENGTH_WAIT)));

  // Short-state padding
  // While the words in flight and the rest of the hold cover fewer than
  // SHORT_MARK core cycles, idle words follow a fragment in its own
  // descriptor: up to PAD_FRAME words for a shorter fragment that ends its
  // frame, and up to the allocation's end when fewer than PAD_END words are
  // left. The allocation's end is padded only while the cover and the words
  // left together are at most SHORT_MARK: otherwise the rest can take two
  // descriptors and still leave 22 core cycles of cover, so its data is sent
  // as without padding. A frame end is not padded when the
  // next frame's known length gives the next fragment 7 words or more, which
  // make up for the short one. The frame-start cycle is left out, because it
  // does not count the hold yet.
  assign pad_ready    = short_margin[7] & ~start_now;
  assign frame_follows = cur_context.known ? (cur_length_valid & (cur_length_lanes >= 7'(PAD_END - 2)))
                                            : (length_after.found & (length_after.lanes >= 7'(PAD_END - 2)));
  assign pad          = ~alloc_limited & (pad_close | (pad_ready & ~short_close & known & (known_lanes < 7'(PAD_FRAME - 1)) & ~frame_follows));
  assign pad_total    = pad_close ? left : 7'(PAD_FRAME);
  assign issue        = room & (closing | (serve & ~wait_fill & ~wait_length));
  assign issue_frag   = issue & serve & use_frag;
  assign issue_words  = issue_frag ? (pad ? pad_total : frag_words) : (closing ? 7'd1 : 7'(fill_words));
  assign left_after   = cur_left - 18'(issue_words);
  assign alloc_done   = issue & serve & (issue_frag ? (frag_alloc_end | pad_close) : (7'(fill_words) == left));
  assign open_after   = closing | (alloc_done & cur_final);

  // --------------------------------------------------------------------------
  // Fragment position
  // --------------------------------------------------------------------------
  logic [7:0]         lane_end;
  logic               finish_last;
  logic [6:0]         words_advanced;
  logic [7:0]         index_sum;
  logic [INDEX_W-1:0] index_after;
  logic [13:0]        frag_bytes;

  assign lane_end       = 8'(frag_lanes) + 8'(cur_context.lane);
  assign finish_last    = (frag_lanes != 7'd0) & (frag_last | ~lane_end[0]);
  assign words_advanced = 7'(lane_end >> 1) + 7'(frag_last & lane_end[0]);
  assign index_sum      = 8'(cur_context.index) + 8'(words_advanced);
  assign index_after    = (index_sum >= 8'(DEPTH)) ? INDEX_W'(index_sum - 8'(DEPTH)) : INDEX_W'(index_sum);

  always_comb begin
    if (!frag_last) begin
      frag_bytes = {4'd0, frag_lanes, 3'd0};
    end else if (empty) begin
      frag_bytes = 14'd0;
    end else begin
      frag_bytes = {4'd0, frag_lanes - 7'd1, 3'd0} + 14'(known_tail) + 14'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Context update
  // --------------------------------------------------------------------------
  always_comb begin
    context_next = cur_context;
    if (commit) begin
      context_next.parked    = 1'b0;
      context_next.committed = cur_context.committed + 3'd1;
      context_next.slot      = SLOT_FROM_COUNT ? '0 : cur_slot_after;
      context_next.known     = 1'b1;
      context_next.lanes     = known_lanes;
      context_next.tail      = hit_tail;
      context_next.aborted   = hit_aborted;
    end
    if (issue_frag) begin
      context_next.index      = index_after;
      context_next.word_count = cur_context.word_count + 6'(words_advanced);
      context_next.lane       = ~frag_last & lane_end[0];
      if (frag_last) begin
        context_next.known   = 1'b0;
        context_next.lanes   = 7'd0;
        context_next.tail    = 3'd0;
        context_next.aborted = 1'b0;
      end else if (known) begin
        context_next.lanes = known_lanes - frag_lanes;
      end else begin
        context_next.lanes = cur_context.lanes + frag_lanes;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage movement
  // --------------------------------------------------------------------------
  logic need_preload;
  logic drop_current;
  logic release_current;
  logic load_current;
  logic load_next;
  logic push_return;
  logic read_issue;

  assign need_preload    = ~preload_issued & (frame_open | (cur_valid & cur_final & ~cur_waiting));
  assign restart_planned = need_preload | tag_mismatch;
  assign restart         = restart_planned | cut_now;
  assign drop_current    = cut_now | (tag_mismatch & cur_waiting);
  assign release_current = ~cur_valid | alloc_done | drop_current;
  // Entry 0 loads straight into the current stage when that stage is free,
  // waits with the old plan's entry 0, or is cut from its walk. Each case is
  // known from registers, because the destination selects the context read.
  assign restart_direct  = (restart_planned & (~cur_valid | (tag_mismatch & cur_waiting))) | cut_now;
  assign load_current    = release_current & next_valid & ~restart & (~expect_first | next_first);
  assign load_next       = (~next_valid | load_current) & (queue_count != 3'd0) & ~restart;
  assign queue_head      = queue_entry[0];
  assign push_return     = return_valid & (return_generation == fetch_generation) & ~fetch_last_seen & ~restart;
  assign read_issue      = fetch_reading & ~restart
                         & ((queue_count + 3'(rd_valid) + 3'(return_valid)) < 3'(QUEUE_ENTRIES));

  // --------------------------------------------------------------------------
  // Frame start and superframe registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_sync_q        <= 1'b0;
      hold_cover          <= 6'd0;
      close_due           <= 1'b0;
      hold_base           <= 8'(LENGTH_WAIT);
      short_base          <= 8'(SHORT_MARK);
      start_pending       <= 1'b0;
      first_frame         <= 1'b1;
      frame_in_superframe <= 9'd0;
      active_page_q       <= 1'b0;
      map_valid_q         <= 1'b0;
      swap_done_q         <= 1'b0;
      frame_open          <= 1'b1;
      preload_issued      <= 1'b0;
      overrun_set         <= 1'b0;
    end else begin
      frame_sync_q <= frame_sync_div4;
      swap_done_q  <= frame_sync_q & swap_next;
      hold_cover <= hold_cover_next;
      close_due  <= closing & ~issue;
      hold_base  <= taken_words + 8'(LENGTH_WAIT) - 8'(hold_cover_next);
      short_base <= taken_words + 8'(SHORT_MARK) - 8'(hold_cover_next);
      if (frame_sync_q) begin
        first_frame         <= 1'b0;
        frame_in_superframe <= boundary_next ? 9'd0 : (frame_in_superframe + 9'd1);
        if (swap_next) begin
          active_page_q <= ~active_page_q;
          map_valid_q   <= 1'b1;
        end
      end
      start_pending <= start_now & ~(issue & starting);
      if (cut_now || (issue && open_after)) begin
        frame_open <= 1'b1;
      end else if (issue && starting) begin
        frame_open <= 1'b0;
      end
      if (restart) begin
        preload_issued <= 1'b1;
      end else if (issue && starting) begin
        preload_issued <= 1'b0;
      end
      overrun_set <= (load_current & next_overrun) | (restart_direct & restart_overrun) | cut_now
                   | (frame_sync_q & start_pending);
    end
  end

  assign swap_done   = swap_done_q;
  assign map_valid   = map_valid_q;
  assign active_page = active_page_q;

  // --------------------------------------------------------------------------
  // Map fetch
  // --------------------------------------------------------------------------
  entry_t return_entry;
  logic [22:0] restart_word;
  logic [22:0] second_word;

  assign restart_word = (plan_page == active_page_q) ? {entry0_active[31], entry0_active[21:0]}
                                                     : {entry0_shadow[31], entry0_shadow[21:0]};
  assign second_word  = (plan_page == active_page_q) ? {entry1_active[31], entry1_active[21:0]}
                                                     : {entry1_shadow[31], entry1_shadow[21:0]};
  assign return_entry        = map_entry(rd_data[31], rd_data[21:16], rd_data[15:0], return_index, 1'b0);

  always_comb begin
    if (plan_valid) begin
      restart_entry = map_entry(restart_word[22], restart_word[21:16], restart_word[15:0], 8'd0, 1'b1);
    end else begin
      restart_entry           = '0;
      restart_entry.idle      = 1'b1;
      restart_entry.first     = 1'b1;
      restart_entry.final_map = 1'b1;
      restart_entry.size      = 16'd1;
    end
  end

  // Entry 1 joins the entry queue at the restart, behind entry 0 unless
  // entry 0 loads straight into the current stage, and the reads go on from
  // entry 2.
  assign restart_second  = map_entry(second_word[22], second_word[21:16], second_word[15:0], 8'd1, 1'b0);
  assign restart_more    = ~restart_entry.final_map;
  assign restart_through = restart_more & ~restart_second.final_map;
  assign restart_count   = {2'd0, ~restart_direct} + {2'd0, restart_more};

  // Allocation 0 as the next stage would hold it, for a restart that loads
  // it straight into the current stage
  assign restart_clipped = (19'(restart_entry.size) > 19'(frame_limit)) ? 19'(frame_limit) : 19'(restart_entry.size);
  assign restart_final   = restart_entry.final_map | restart_entry.idle | (19'(restart_entry.size) >= 19'(frame_limit));
  assign restart_overrun = ~restart_entry.idle & ((19'(restart_entry.size) > 19'(frame_limit))
                         | ((19'(restart_entry.size) == 19'(frame_limit)) & ~restart_entry.final_map));
  assign restart_alloc   = restart_entry.idle ? 18'd1 : 18'(restart_clipped);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_generation  <= 1'b0;
      fetch_page        <= 1'b0;
      fetch_map_valid   <= 1'b0;
      fetch_limit       <= 18'd1;
      fetch_index       <= 8'd0;
      fetch_reading     <= 1'b0;
      fetch_last_seen   <= 1'b0;
      rd_valid          <= 1'b0;
      read_generation   <= 1'b0;
      return_valid      <= 1'b0;
      return_generation <= 1'b0;
    end else begin
      return_valid      <= rd_valid;
      return_generation <= read_generation;
      if (restart) begin
        fetch_generation <= ~fetch_generation;
        fetch_page       <= plan_page;
        fetch_map_valid  <= plan_valid;
        fetch_limit      <= frame_limit;
        fetch_index      <= 8'd3;
        fetch_reading    <= restart_through;
        fetch_last_seen  <= ~restart_through;
        rd_valid         <= restart_through;
      end else begin
        rd_valid <= read_issue;
        if (read_issue) begin
          fetch_index <= fetch_index + 8'd1;
          if (fetch_index == 8'd255) begin
            fetch_reading <= 1'b0;
          end
        end
        if (push_return && return_entry.final_map) begin
          fetch_reading   <= 1'b0;
          fetch_last_seen <= 1'b1;
        end
      end
      read_generation <= restart ? ~fetch_generation : fetch_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      rd_entry <= 8'd2;
      rd_page  <= plan_page;
    end else if (read_issue) begin
      rd_entry <= fetch_index;
      rd_page  <= fetch_page;
    end
    return_index <= rd_entry;
  end

  // --------------------------------------------------------------------------
  // Entry queue
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
    end else if (restart) begin
      queue_count <= restart_count;
    end else begin
      queue_count <= queue_count - 3'(load_next) + 3'(push_return);
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      queue_entry[0] <= restart_direct ? restart_second : restart_entry;
      queue_entry[1] <= restart_second;
    end else begin
      for (int i = 0; i < QUEUE_ENTRIES; i++) begin
        if (push_return && 3'(i) == queue_count - 3'(load_next)) begin
          queue_entry[i] <= return_entry;
        end else if (load_next) begin
          queue_entry[i] <= queue_entry[(i < QUEUE_ENTRIES - 1) ? i + 1 : i];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Next allocation
  // --------------------------------------------------------------------------
  logic [18:0] head_start;
  logic [18:0] head_end;
  logic [18:0] head_clipped;

  assign head_start   = queue_head.first ? 19'd0 : last_end;
  assign head_end     = head_start + 19'(queue_head.size);
  assign head_clipped = (head_end > 19'(fetch_limit)) ? 19'(fetch_limit) : head_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid   <= 1'b0;
      next_settled <= 1'b0;
      last_end     <= 19'd0;
    end else begin
      next_settled <= next_valid & ~load_next;
      if (restart) begin
        next_valid <= 1'b0;
        if (restart_direct) begin
          last_end <= 19'(restart_entry.size);
        end
      end else if (load_next) begin
        next_valid <= 1'b1;
        last_end   <= head_end;
      end else if (load_current) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      next_dest    <= queue_head.dest;
      next_first   <= queue_head.first;
      next_idle    <= queue_head.idle;
      next_final   <= queue_head.final_map | queue_head.idle | (head_end >= 19'(fetch_limit));
      next_overrun <= ~queue_head.idle & ((head_end > 19'(fetch_limit)) | ((head_end == 19'(fetch_limit)) & ~queue_head.final_map));
      next_alloc   <= queue_head.idle ? 18'd1 : 18'(head_clipped - head_start);
      if (writeback_valid && cur_dest == queue_head.dest) begin
        next_context <= context_next;
      end else begin
        next_context <= context_read;
      end
    end else if (writeback_valid && cur_dest == next_dest) begin
      next_context <= context_next;
    end
  end

  // --------------------------------------------------------------------------
  // Current allocation
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid    <= 1'b0;
      cur_dest     <= 6'd0;
      cur_waiting  <= 1'b0;
      cur_idle     <= 1'b0;
      cur_final    <= 1'b0;
      cur_left     <= 18'd0;
      cur_context  <= '0;
      cur_loaded   <= 1'b0;
      expect_first <= 1'b1;
    end else begin
      if (restart_direct) begin
        cur_valid   <= 1'b1;
        cur_dest    <= restart_entry.dest;
        cur_waiting <= 1'b1;
        cur_idle    <= restart_entry.idle;
        cur_final   <= restart_final;
        cur_left    <= restart_alloc;
        // Entry 0 is in none of the walk's stages before this edge, so a
        // held length of its destination may be parked at the same edge.
        // The park is taken into the loaded copy, because the array read
        // misses it and the copy's write-back would later erase it.
        if (writeback_valid && cur_dest == restart_entry.dest) begin
          cur_context <= context_next;
        end else if (park_valid && park_dest == restart_entry.dest) begin
          cur_context <= {park_data, context_read[CONTEXT_W-PARKED_W-1:0]};
        end else begin
          cur_context <= context_read;
        end
      end else if (load_current) begin
        cur_valid   <= 1'b1;
        cur_dest    <= next_dest;
        cur_waiting <= next_first;
        cur_idle    <= next_idle;
        cur_final   <= next_final;
        cur_left    <= next_alloc;
        if (writeback_valid && cur_dest == next_dest) begin
          cur_context <= context_next;
        end else begin
          cur_context <= next_context;
        end
      end else begin
        if (release_current) begin
          cur_valid <= 1'b0;
        end
        if (issue && starting) begin
          cur_waiting <= 1'b0;
        end
        if (issue && serve) begin
          cur_left <= left_after;
        end
        cur_context <= context_next;
      end
      cur_loaded <= load_current | restart_direct;
      if (restart) begin
        expect_first <= ~restart_direct | restart_final;
      end else if (load_current) begin
        expect_first <= next_final;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Current frame length register
  // --------------------------------------------------------------------------
  logic    keep_same;
  logic    restart_same;
  length_t length_chosen;

  assign keep_same    = writeback_valid & (cur_dest == next_dest);
  assign restart_same = writeback_valid & (cur_dest == restart_entry.dest);

  always_comb begin
    length_chosen.found   = cur_length_valid;
    length_chosen.lanes   = cur_length_lanes;
    length_chosen.tail    = cur_length_tail;
    length_chosen.aborted = cur_length_aborted;
    if (restart_direct && !restart_same) begin
      length_chosen = length_restart;
    end else if (!restart_direct && ((load_current && !keep_same) || (!load_current && release_current))) begin
      length_chosen = load_current ? length_next : '0;
    end else if (commit) begin
      length_chosen = length_after;
    end else if (!cur_length_valid) begin
      length_chosen = length_same;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_length_valid <= 1'b0;
    end else begin
      cur_length_valid <= length_chosen.found;
    end
  end

  always_ff @(posedge clk) begin
    cur_length_lanes   <= length_chosen.lanes;
    cur_length_tail    <= length_chosen.tail;
    cur_length_aborted <= length_chosen.aborted;
  end

  // --------------------------------------------------------------------------
  // Waiting allocation views
  // --------------------------------------------------------------------------
  // The first frames of the two allocations that wait at the front of the
  // entry queue are looked up early, because short allocations pass the next
  // stage faster than a length read. The views are taken from the entries that
  // hold the front after this edge, the entry pushed from the map memory
  // included, and after a restart the entries from the registers. A view is
  // used only while no later stage holds its destination, so the context read
  // from the array is current. A view is not made for a destination whose
  // length is parked at the same edge, because its read misses the park.
  entry_t             upcoming         [VIEWS];
  context_t           upcoming_context [VIEWS];
  entry_t             upcoming_stay    [VIEWS];
  entry_t             upcoming_load    [VIEWS];
  logic [2:0]         upcoming_count;
  logic               upcoming_push;
  logic               view_valid       [VIEWS];
  logic [5:0]         view_dest        [VIEWS];
  logic [2:0]         view_committed   [VIEWS];
  logic [SLOT_W-1:0]  view_stored      [VIEWS];
  logic [2:0]         view_closed      [VIEWS];
  logic [VIEWS-1:0]   view_parked;
  logic [VIEWS-1:0]   view_ok;
  logic [SLOT_W-1:0]  view_slot        [VIEWS];

  // Both fronts are formed ahead of load_next, which is late in the cycle.
  assign upcoming_push  = return_valid & (return_generation == fetch_generation) & ~fetch_last_seen;
  assign upcoming_count = restart_planned ? restart_count : (queue_count - 3'(load_next) + 3'(upcoming_push));

  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      if (restart_planned) begin
        upcoming_stay[v] = (restart_direct || v == 1) ? restart_second : restart_entry;
      end else if (upcoming_push && queue_count == 3'(v)) begin
        upcoming_stay[v] = return_entry;
      end else begin
        upcoming_stay[v] = queue_entry[v];
      end
      if (upcoming_push && queue_count == 3'(v + 1)) begin
        upcoming_load[v] = return_entry;
      end else begin
        upcoming_load[v] = queue_entry[v + 1];
      end
      upcoming[v]             = load_next ? upcoming_load[v] : upcoming_stay[v];
      upcoming_dest[6*v +: 6] = upcoming[v].dest;
      upcoming_context[v]     = upcoming_view[CONTEXT_W*v +: CONTEXT_W];
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VIEWS; v++) begin
      if (rst) begin
        view_valid[v] <= 1'b0;
      end else begin
        view_valid[v] <= (upcoming_count > 3'(v)) & ~upcoming[v].idle & (restart_planned | ~restart)
                       & ~(cur_valid & (cur_dest == upcoming[v].dest))
                       & ~(park_valid & (park_dest == upcoming[v].dest));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < VIEWS; v++) begin
      view_dest[v]      <= upcoming[v].dest;
      view_committed[v] <= upcoming_context[v].committed;
      view_stored[v]    <= upcoming_context[v].slot;
      view_parked[v]    <= upcoming_context[v].parked;
      view_closed[v]    <= closed_frames[upcoming[v].dest*4 +: 3];
    end
  end

  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      view_ok[v]   = view_valid[v] & ~(cur_valid & (cur_dest == view_dest[v])) & ~(next_valid & (next_dest == view_dest[v]));
      view_slot[v] = first_slot(view_committed[v], view_stored[v]);
    end
  end

  // The queue head is the entry of view 0, so in its first cycle in the next
  // stage, while next_closed still follows the old destination, its reads
  // take the view's closed count. An older count is never too high.
  always_ff @(posedge clk) begin
    if (rst) begin
      next_viewed <= 1'b0;
    end else begin
      next_viewed <= load_next & view_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    next_closed_view <= view_closed[0];
  end

  // --------------------------------------------------------------------------
  // Length reads
  // --------------------------------------------------------------------------
  localparam int CANDIDATES = 7 + 2 * VIEWS;

  logic              candidate_valid [CANDIDATES];
  logic [5:0]        candidate_dest  [CANDIDATES];
  logic [SLOT_W-1:0] candidate_slot  [CANDIDATES];
  logic              candidate_free  [CANDIDATES];
  logic              candidate_release [CANDIDATES];
  logic [2:0]        candidate_frame [CANDIDATES];
  logic              length_issue;
  logic [5:0]        length_dest;
  logic [SLOT_W-1:0] length_slot;
  logic              length_release;
  logic [2:0]        length_frame;
  logic [2:0]        next_ahead;
  logic [2:0]        restart_closed;
  logic              restart_read;

  assign next_ahead = (next_settled ? next_closed : next_closed_view) - next_context.committed;

  // Allocation 0 loaded straight into the current stage reads its first
  // frame's length in the restart cycle, ahead of the stages being cleared,
  // so that the length is there for the first descriptor after the
  // frame-start word.
  assign restart_closed = view_next_closed;
  assign restart_read   = restart_direct & ~restart_entry.idle & (restart_closed != context_read.committed)
                        & ~closed_restart.found & ~context_read.parked & ~length_restart_found.found
                        & ~(request_valid[0] & (request_dest[0] == restart_entry.dest) & (request_slot[0] == restart_slot));

  logic [2:0] view_ahead [VIEWS];

  always_comb begin
    for (int v = 0; v < VIEWS; v++) begin
      view_ahead[v] = view_closed[v] - view_committed[v];
    end
  end

  // The current allocation reaches its destination's second uncommitted
  // frame unless the first frame's known length fills it.
  logic second_unreached;
  logic cur_reach;

  always_comb begin
    if (!cur_length_valid) begin
      second_unreached = 1'b0;
    end else if (cur_context.known) begin
      second_unreached = {1'b0, left} <= 8'(cur_context.lanes) + 8'(cur_length_lanes) + 8'd3;
    end else begin
      second_unreached = {1'b0, left} <= 8'(hit_lanes) + 8'd2;
    end
  end

  assign cur_reach = cur_length_valid ? ~second_unreached : length_arriving;

  // Candidates in the walk's order of need: the current destination's first
  // uncommitted frame, its second and third when the allocation reaches
  // them, the next allocation's first two frames, the waiting allocations'
  // first frames, and last the current destination's later frames in any
  // case.
  logic second_valid;
  logic third_valid;

  assign second_valid = cur_serves & frame_closed & (closed_ahead != 3'd1) & ~(closed_after.found & commit);
  assign third_valid  = cur_serves & (closed_ahead > 3'd2);

  always_comb begin
    candidate_valid[0] = cur_serves & frame_closed & ~closed_same.found & ~cur_context.parked;
    candidate_dest[0]  = cur_dest;
    candidate_slot[0]  = cur_slot;
    // A close caught for the current allocation's second frame is kept only
    // at a commit in the same cycle, so only then is its length read skipped.
    candidate_valid[1] = second_valid & cur_reach;
    candidate_dest[1]  = cur_dest;
    candidate_slot[1]  = cur_slot_after;
    candidate_valid[2] = third_valid & cur_reach;
    candidate_dest[2]  = cur_dest;
    candidate_slot[2]  = cur_slot_third;
    // A close caught for the next allocation is kept only if that allocation
    // loads in the same cycle, so only then is its length read skipped.
    candidate_valid[3] = next_valid & (next_settled | next_viewed) & ~(cur_valid & (cur_dest == next_dest)) & (next_ahead != 3'd0)
                       & ~(closed_next.found & load_current) & ~next_context.parked;
    candidate_dest[3]  = next_dest;
    candidate_slot[3]  = next_slot;
    candidate_valid[4] = next_valid & (next_settled | next_viewed) & ~(cur_valid & (cur_dest == next_dest)) & (next_ahead > 3'd1);
    candidate_dest[4]  = next_dest;
    candidate_slot[4]  = next_slot_after;
    for (int v = 0; v < VIEWS; v++) begin
      candidate_valid[5+2*v] = view_ok[v] & (view_ahead[v] != 3'd0) & ~view_parked[v];
      candidate_dest[5+2*v]  = view_dest[v];
      candidate_slot[5+2*v]  = view_slot[v];
      candidate_valid[6+2*v] = view_ok[v] & (view_ahead[v] > 3'd1);
      candidate_dest[6+2*v]  = view_dest[v];
      candidate_slot[6+2*v]  = slot_after(view_slot[v]);
    end
    candidate_valid[CANDIDATES-2] = second_valid;
    candidate_dest[CANDIDATES-2]  = cur_dest;
    candidate_slot[CANDIDATES-2]  = cur_slot_after;
    candidate_valid[CANDIDATES-1] = third_valid;
    candidate_dest[CANDIDATES-1]  = cur_dest;
    candidate_slot[CANDIDATES-1]  = cur_slot_third;
    candidate_frame[0]            = cur_context.committed;
    candidate_frame[1]            = cur_context.committed + 3'd1;
    candidate_frame[2]            = cur_context.committed + 3'd2;
    candidate_frame[3]            = next_context.committed;
    candidate_frame[4]            = next_context.committed + 3'd1;
    for (int v = 0; v < VIEWS; v++) begin
      candidate_frame[5+2*v] = view_committed[v];
      candidate_frame[6+2*v] = view_committed[v] + 3'd1;
    end
    candidate_frame[CANDIDATES-2] = cur_context.committed + 3'd1;
    candidate_frame[CANDIDATES-1] = cur_context.committed + 3'd2;
    // Only the first uncommitted frame's slot is released at a read, so that
    // a destination never has more than one released length uncommitted.
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_release[c] = c == 0;
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      candidate_free[c] = candidate_valid[c];
      for (int i = 0; i < LOOKAHEAD; i++) begin
        if (lookahead_valid[i] && lookahead_dest[i] == candidate_dest[c] && lookahead_slot[i] == candidate_slot[c]) begin
          candidate_free[c] = 1'b0;
        end
      end
      for (int s = 0; s <= LENGTH_LATENCY; s++) begin
        if (request_valid[s] && request_dest[s] == candidate_dest[c] && request_slot[s] == candidate_slot[c]) begin
          candidate_free[c] = 1'b0;
        end
      end
    end
    length_issue   = 1'b0;
    length_dest    = candidate_dest[0];
    length_slot    = candidate_slot[0];
    length_release = 1'b0;
    length_frame   = candidate_frame[0];
    for (int c = CANDIDATES - 1; c >= 0; c--) begin
      if (candidate_free[c]) begin
        length_issue   = 1'b1;
        length_dest    = candidate_dest[c];
        length_slot    = candidate_slot[c];
        length_release = candidate_release[c];
        length_frame   = candidate_frame[c];
      end
    end
    if (restart_read) begin
      length_issue   = 1'b1;
      length_dest    = restart_entry.dest;
      length_slot    = restart_slot;
      length_release = 1'b1;
      length_frame   = context_read.committed;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s <= LENGTH_LATENCY; s++) begin
        request_valid[s] <= 1'b0;
      end
    end else begin
      request_valid[0] <= length_issue;
      for (int s = 1; s <= LENGTH_LATENCY; s++) begin
        request_valid[s] <= request_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    request_dest[0]    <= length_dest;
    request_slot[0]    <= length_slot;
    request_release[0] <= length_release;
    request_frame[0]   <= length_frame;
    lr_slot            <= 8'(length_dest * SLOTS) + 8'(length_slot);
    for (int s = 1; s <= LENGTH_LATENCY; s++) begin
      request_dest[s]    <= request_dest[s-1];
      request_slot[s]    <= request_slot[s-1];
      request_release[s] <= request_release[s-1];
      request_frame[s]   <= request_frame[s-1];
    end
  end

  assign lr_valid = request_valid[0];

  // --------------------------------------------------------------------------
  // Lookahead store
  // --------------------------------------------------------------------------
  // A returned length is kept only for the next three frames of the current
  // allocation or the next two of the next or a waiting allocation; any other
  // entry may go, except a held one.
  logic [5:0]         return_dest;
  logic [SLOT_W-1:0]  return_slot;
  logic               return_useful;
  logic [LOOKAHEAD-1:0] victim;


  assign return_dest   = request_dest[LENGTH_LATENCY];
  assign return_slot   = request_slot[LENGTH_LATENCY];
  // A length is kept only while its frame is still uncommitted. The frame
  // number is checked as well as the slot, because commits while the read
  // was under way may have moved the slot on to a later frame.
  logic       return_pending;
  logic [2:0] return_frame;
  logic [2:0] return_after_cur;
  logic [2:0] return_after_next;

  assign return_frame      = request_frame[LENGTH_LATENCY];
  assign return_after_cur  = return_frame - cur_context.committed;
  assign return_after_next = return_frame - next_context.committed;

  always_comb begin
    return_pending = 1'b0;
    if (cur_valid && return_dest == cur_dest) begin
      return_pending = (return_after_cur < 3'd3) & ~(commit & (return_after_cur == 3'd0));
    end else if (next_valid && return_dest == next_dest) begin
      return_pending = (return_after_next < 3'd2);
    end else begin
      for (int v = 0; v < VIEWS; v++) begin
        if (view_ok[v] && return_dest == view_dest[v] && (return_frame - view_committed[v]) < 3'd2) begin
          return_pending = 1'b1;
        end
      end
    end
  end


  // The useful tags can outnumber the entries. Each tag is ranked by the
  // walk's order of need, and a returned length replaces the entry needed
  // last, if that one is needed later than the return. A held entry is never
  // replaced.
  logic [3:0]           return_rank;
  logic [3:0]           entry_rank [LOOKAHEAD];
  logic [3:0]           worst_rank;

  localparam logic [3:0] RANK_FREE = 4'd15;

  function automatic logic [3:0] need_rank(logic [5:0] dest, logic [SLOT_W-1:0] slot,
                                           logic cur_ok, logic [5:0] cur_d, logic [SLOT_W-1:0] cur_s0,
                                           logic [SLOT_W-1:0] cur_s1, logic [SLOT_W-1:0] cur_s2, logic reached,
                                           logic next_ok, logic [5:0] next_d, logic [SLOT_W-1:0] next_s0, logic [SLOT_W-1:0] next_s1,
                                           logic [VIEWS-1:0] view_ok_in, logic [5:0] view_d [VIEWS], logic [SLOT_W-1:0] view_s [VIEWS]);
    logic [3:0] rank;
    rank = RANK_FREE;
    for (int v = VIEWS - 1; v >= 0; v--) begin
      if (view_ok_in[v] && dest == view_d[v] && slot == slot_after(view_s[v])) begin
        rank = 4'(7 + 2 * v);
      end
      if (view_ok_in[v] && dest == view_d[v] && slot == view_s[v]) begin
        rank = 4'(6 + 2 * v);
      end
    end
    if (next_ok && dest == next_d && slot == next_s1) rank = 4'd5;
    if (next_ok && dest == next_d && slot == next_s0) rank = 4'd4;
    if (cur_ok && dest == cur_d && slot == cur_s2)    rank = reached ? 4'd3 : 4'd10;
    if (cur_ok && dest == cur_d && slot == cur_s1)    rank = reached ? 4'd2 : 4'd10;
    if (cur_ok && dest == cur_d && slot == cur_s0)    rank = 4'd1;
    return rank;
  endfunction

  assign return_rank = need_rank(return_dest, return_slot, cur_valid, cur_dest, cur_slot, cur_slot_after, cur_slot_third,
                                 cur_reach, next_valid, next_dest, next_slot, next_slot_after,
                                 view_ok, view_dest, view_slot);

  assign return_useful = request_valid[LENGTH_LATENCY] & ~(commit & return_hit) & return_pending
                       & (return_rank != RANK_FREE);

  always_comb begin
    logic found;
    worst_rank = return_rank;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (!lookahead_valid[i]) begin
        entry_rank[i] = RANK_FREE;
      end else if (lookahead_held[i]) begin
        entry_rank[i] = 4'd0;
      end else begin
        entry_rank[i] = need_rank(lookahead_dest[i], lookahead_slot[i], cur_valid, cur_dest, cur_slot, cur_slot_after,
                                  cur_slot_third, cur_reach, next_valid, next_dest, next_slot, next_slot_after,
                                  view_ok, view_dest, view_slot);
      end
      if (entry_rank[i] > worst_rank) begin
        worst_rank = entry_rank[i];
      end
    end
    found = 1'b0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      victim[i] = ~found & (entry_rank[i] == worst_rank) & (worst_rank > return_rank);
      found     = found | victim[i];
    end
  end

  // --------------------------------------------------------------------------
  // Parking of held lengths
  // --------------------------------------------------------------------------
  // A held length whose destination has left the walk's stages moves into
  // that destination's context, so that a destination removed by a swap
  // keeps no lookahead entry and no share of the held limit. Its slot is
  // already released, so the length is never read again from the memory. A
  // destination in the current or next stage, a view or the first three queue
  // positions is left alone, because its context is being read or has a copy
  // there. The last queue position is read by no stage, and a held
  // destination stands there only while it is also the current allocation.
  logic [LOOKAHEAD-1:0] park_ready;
  logic [LOOKAHEAD-1:0] park_select;

  always_comb begin
    logic found;
    logic staged;
    found = 1'b0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      staged = (cur_valid && cur_dest == lookahead_dest[i]) || (next_valid && next_dest == lookahead_dest[i]);
      for (int q = 0; q < QUEUE_ENTRIES - 1; q++) begin
        staged = staged || (3'(q) < queue_count && queue_entry[q].dest == lookahead_dest[i]);
      end
      for (int v = 0; v < VIEWS; v++) begin
        staged = staged || (view_valid[v] && view_dest[v] == lookahead_dest[i]);
      end
      park_ready[i]  = lookahead_valid[i] & lookahead_held[i] & ~staged;
      park_select[i] = park_ready[i] & ~found;
      found          = found | park_ready[i];
    end
  end

  always_comb begin
    park_valid = 1'b0;
    park_dest  = lookahead_dest[0];
    park_data  = {1'b1, lookahead_aborted[0], lookahead_tail[0], lookahead_lanes[0]};
    for (int i = LOOKAHEAD - 1; i >= 0; i--) begin
      if (park_select[i]) begin
        park_valid = 1'b1;
        park_dest  = lookahead_dest[i];
        park_data  = {1'b1, lookahead_aborted[i], lookahead_tail[i], lookahead_lanes[i]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (rst) begin
        lookahead_valid[i] <= 1'b0;
      end else if (return_useful && victim[i]) begin
        lookahead_valid[i] <= 1'b1;
      end else if ((commit && hit_vector[i]) || park_select[i]) begin
        lookahead_valid[i] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame slot release
  // --------------------------------------------------------------------------
  // A frame's slot is released when its length is read and kept, so the write
  // side may reuse the length entry. A length read ahead is kept in a held
  // entry, or parked, until the frame is committed, and it is released only
  // when every earlier frame of its destination has been, because the write
  // side reuses the entries in order. Any other frame is released at its
  // commit, which wins when both fall in one cycle.
  localparam int HELD_MAX = 2;

  logic                 store_found;
  logic [2:0]           held_count;
  logic                 release_at_commit;
  logic                 release_at_store;

  always_comb begin
    store_found       = 1'b0;
    held_count        = 3'd0;
    release_at_commit = commit & ~cur_context.parked;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      store_found = store_found | victim[i];
      held_count  = held_count + 3'(lookahead_valid[i] & lookahead_held[i]);
      if (hit_vector[i] && lookahead_held[i]) begin
        release_at_commit = 1'b0;
      end
    end
  end

  assign release_at_store = return_useful & store_found & request_release[LENGTH_LATENCY]
                          & (held_count < 3'(HELD_MAX)) & ~release_at_commit;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (return_useful && victim[i]) begin
        lookahead_held[i] <= release_at_store;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (return_useful && victim[i]) begin
        lookahead_dest[i]    <= return_dest;
        lookahead_slot[i]    <= return_slot;
        lookahead_lanes[i]   <= return_lanes;
        lookahead_tail[i]    <= return_tail;
        lookahead_aborted[i] <= lr_data[14];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor output
  // --------------------------------------------------------------------------
  logic [10:0] ring_base;

  assign ring_base = 11'(cur_dest * DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid       <= 1'b0;
      desc_used_q      <= 4'd0;
      desc_valid_prior <= 1'b0;
      issued_words     <= 8'd0;
      taken_q          <= 8'd0;
      slot_freed_valid <= 1'b0;
    end else begin
      desc_valid       <= issue;
      desc_used_q      <= desc_used;
      desc_valid_prior <= desc_valid;
      taken_q          <= taken_words;
      slot_freed_valid <= release_at_commit | release_at_store;
      if (issue) begin
        issued_words <= issued_words + 8'(issue_words);
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_freed_dest <= release_at_commit ? cur_dest : return_dest;
    if (issue) begin
      desc_fill          <= ~issue_frag;
      desc_dest          <= closing ? 6'd0 : cur_dest;
      desc_start_word    <= issue_frag ? (ring_base + 11'(cur_context.index)) : 11'd0;
      desc_start_lane    <= issue_frag & cur_context.lane;
      desc_bytes         <= issue_frag ? frag_bytes : 14'd0;
      desc_last          <= issue_frag & frag_last;
      desc_aborted       <= issue_frag & frag_last & known_aborted;
      desc_finish_last   <= issue_frag & finish_last;
      desc_fill_words    <= issue_frag ? (pad ? 4'(pad_total - frag_words) : 4'd0) : 4'(issue_words);
      desc_frame_start   <= starting;
      desc_open_after    <= open_after;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_return && queue_count - 3'(load_next) >= 3'(QUEUE_ENTRIES)))
        else $error("scheduler: map entry queue overflow");
      assert (!(issue && serve && 18'(issue_words) > cur_left))
        else $error("scheduler: descriptor exceeds its allocation");
      assert (!(load_next && view_valid[0] && view_dest[0] != queue_head.dest))
        else $error("scheduler: view 0 is not the queue head");
      // One held entry is parked a cycle and at most two are held, so an
      // entry may be outside the walk's stages for two cycles, never three.
      assert ((park_ready & $past(park_ready) & $past(park_ready, 2)) == '0)
        else $error("scheduler: held length outside the walk's stages for three cycles, entries %b", park_ready);
    end
  end



endmodule
