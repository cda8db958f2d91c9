`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// held_swap_tb.sv  Map swaps that remove destinations with held lengths
// ----------------------------------------------------------------------------

module held_swap_tb;

  localparam int NUM_DEST  = 64;
  localparam int LOOKAHEAD = 6;
  localparam int QUEUE     = 4;
  localparam int VIEWS     = 2;
  localparam int PERIOD    = 1600;
  localparam int ATTEMPTS  = 6;

  // Bits of a context entry of the scheduler with parked lengths
  localparam int PARKED_BIT    = 40;
  localparam int PARKED_TOP    = 39;
  localparam int PARKED_BOTTOM = 29;
  localparam int COMMITTED_LOW = 24;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================
  real         period_ns;
  logic        clk_core = 0;
  logic        pclk     = 0;
  logic        presetn  = 0;
  logic        psel     = 0;
  logic        penable  = 0;
  logic        pwrite   = 0;
  logic [11:0] paddr    = '0;
  logic [31:0] pwdata   = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  wire         rst_n;
  wire  [63:0] s_axis_tdata;
  wire  [7:0]  s_axis_tkeep;
  wire  [5:0]  s_axis_tdest;
  wire         s_axis_tlast;
  wire         s_axis_tvalid;
  wire         s_axis_tready;
  wire         credit_valid;
  wire  [5:0]  credit_dest;
  wire         credit_frame;
  wire  [63:0] fec_data;
  wire  [1:0]  fec_word_type;
  wire         fec_take;
  wire         fec_frame_sync;
  wire  [7:0]  scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // APB clock at an unrelated phase
  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  ds_mapper dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .credit_valid   (credit_valid),
    .credit_dest    (credit_dest),
    .credit_frame   (credit_frame),
    .fec_data       (fec_data),
    .fec_word_type  (fec_word_type),
    .fec_take       (fec_take),
    .fec_frame_sync (fec_frame_sync),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr)
  );

  ds_mapper_model model (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .credit_valid   (credit_valid),
    .credit_dest    (credit_dest),
    .credit_frame   (credit_frame),
    .fec_data       (fec_data),
    .fec_word_type  (fec_word_type),
    .fec_take       (fec_take),
    .fec_frame_sync (fec_frame_sync)
  );

  // ==========================================================================
  // Scheduler probes and checker
  // ==========================================================================
  logic [NUM_DEST-1:0]    page_mask [2] = '{'0, '0};
  logic [NUM_DEST-1:0]    present;
  logic [LOOKAHEAD-1:0]   entry_valid;
  logic [LOOKAHEAD-1:0]   entry_held;
  logic [6*LOOKAHEAD-1:0] entry_dest;
  logic [2*LOOKAHEAD-1:0] entry_slot;
  logic [7*LOOKAHEAD-1:0] entry_lanes;
  logic [3*LOOKAHEAD-1:0] entry_tail;
  logic [LOOKAHEAD-1:0]   entry_aborted;
  logic [NUM_DEST-1:0]    parked;
  logic [11*NUM_DEST-1:0] parked_length;
  logic [2*NUM_DEST-1:0]  parked_slot;
  logic [NUM_DEST-1:0]    held_dests;
  logic [NUM_DEST-1:0]    released_dests;
  logic [6*QUEUE-1:0]     queue_dest;
  logic [VIEWS-1:0]       view_valid;
  logic [6*VIEWS-1:0]     view_dest;

  assign present = dut.u_scheduler.map_valid_q ? page_mask[dut.u_scheduler.active_page_q] : '0;

  for (genvar i = 0; i < LOOKAHEAD; i++) begin : gen_entry
    assign entry_valid[i]        = dut.u_scheduler.lookahead_valid[i];
    assign entry_held[i]         = dut.u_scheduler.lookahead_held[i];
    assign entry_dest[6*i +: 6]  = dut.u_scheduler.lookahead_dest[i];
    assign entry_slot[2*i +: 2]  = dut.u_scheduler.lookahead_slot[i];
    assign entry_lanes[7*i +: 7] = dut.u_scheduler.lookahead_lanes[i];
    assign entry_tail[3*i +: 3]  = dut.u_scheduler.lookahead_tail[i];
    assign entry_aborted[i]      = dut.u_scheduler.lookahead_aborted[i];
  end

  for (genvar q = 0; q < QUEUE; q++) begin : gen_queue
    assign queue_dest[6*q +: 6] = dut.u_scheduler.queue_entry[q].dest;
  end

  for (genvar v = 0; v < VIEWS; v++) begin : gen_view
    assign view_valid[v]       = dut.u_scheduler.view_valid[v];
    assign view_dest[6*v +: 6] = dut.u_scheduler.view_dest[v];
  end

`ifdef HELD_SWAP_PARKED
  for (genvar d = 0; d < NUM_DEST; d++) begin : gen_parked
    assign parked[d]                 = dut.u_scheduler.u_context.context_entry[d][PARKED_BIT];
    assign parked_length[11*d +: 11] = dut.u_scheduler.u_context.context_entry[d][PARKED_TOP:PARKED_BOTTOM];
    assign parked_slot[2*d +: 2]     = dut.u_scheduler.u_context.context_entry[d][COMMITTED_LOW +: 2];
  end
`else
  assign parked        = '0;
  assign parked_length = '0;
  assign parked_slot   = '0;
`endif

  held_swap_check #(
    .NUM_DEST  (NUM_DEST),
    .LOOKAHEAD (LOOKAHEAD)
  ) check (
    .clk              (dut.u_scheduler.clk),
    .rst              (dut.u_scheduler.rst),
    .clk_div2         (dut.clk_div2),
    .core_cycle       (model.cycle),
    .active_page      (dut.u_scheduler.active_page_q),
    .present          (present),
    .entry_valid      (entry_valid),
    .entry_held       (entry_held),
    .entry_dest       (entry_dest),
    .entry_slot       (entry_slot),
    .entry_lanes      (entry_lanes),
    .entry_tail       (entry_tail),
    .entry_aborted    (entry_aborted),
    .held_count       (dut.u_scheduler.held_count),
    .release_at_store (dut.u_scheduler.release_at_store),
    .return_dest      (dut.u_scheduler.return_dest),
    .frame_open       (dut.u_scheduler.frame_open),
    .start_pending    (dut.u_scheduler.start_pending),
    .walk_cut         (dut.u_scheduler.drop_current & ~dut.u_scheduler.cur_waiting),
    .cur_valid        (dut.u_scheduler.cur_valid),
    .cur_dest         (dut.u_scheduler.cur_dest),
    .next_valid       (dut.u_scheduler.next_valid),
    .next_dest        (dut.u_scheduler.next_dest),
    .queue_count      (dut.u_scheduler.queue_count),
    .queue_dest       (queue_dest),
    .view_valid       (view_valid),
    .view_dest        (view_dest),
    .length_write     (dut.lw_valid),
    .length_slot      (dut.lw_slot),
    .parked           (parked),
    .parked_length    (parked_length),
    .parked_slot      (parked_slot),
    .held_dests       (held_dests),
    .released_dests   (released_dests)
  );

  // ==========================================================================
  // APB master
  // ==========================================================================
  // Accesses keep clear of frame starts, because the model predicts the
  // registers between them. Signals change at the falling pclk edge and are
  // sampled 1 ns later, before the rising edge that completes the transfer.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    bit          expect_error;
    logic [31:0] expected;
    logic [31:0] mask;
    int          waits;

    while (model.sync_period > 0 &&
           (model.sync_next - model.cycle < 500 || model.cycle - model.last_sync < 80))
      @(posedge clk_core);
    expect_error = model.register_error(write, address, data);
    expected     = model.register_value(address);
    mask         = model.register_mask(address);

    @(negedge pclk);
    psel    = 1;
    penable = 0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'h0;
    @(negedge pclk);
    penable = 1;
    waits   = 0;
    forever begin
      #1.0;
      if (pready === 1'b1)
        break;
      @(negedge pclk);
      waits++;
      if (waits > 400) begin
        model.fail($sformatf("APB access to %h does not complete", address));
        break;
      end
    end

    if (pslverr !== expect_error)
      model.fail($sformatf("APB %s %h: pslverr %b, expected %b", write ? "write" : "read",
                           address, pslverr, expect_error));
    else if (!write && !pslverr && (prdata & mask) !== (expected & mask))
      model.fail($sformatf("APB read %h: %h, expected %h (mask %h)", address, prdata, expected, mask));
    else if (write && !pslverr)
      model.register_write(address, data);

    @(negedge pclk);
    psel    = 0;
    penable = 0;
    pwrite  = 0;
  endtask

  task automatic check_all_registers();
    for (int address = 0; address <= 12'h014; address += 4)
      apb_access(0, 12'(address), 32'h0);
  endtask

  // ==========================================================================
  // Maps
  // ==========================================================================
  int map_dest [16];
  int map_size [16];
  int map_length;

  function automatic void map_clear();
    map_length = 0;
  endfunction

  function automatic void map_add(int dest, int size);
    map_dest[map_length] = dest;
    map_size[map_length] = size;
    map_length++;
  endfunction

  // The checker's page contents change only once the writes have landed on
  // the shadow page, which is after the last swap has reached the scheduler.
  task automatic write_map();
    logic [NUM_DEST-1:0] mask;
    logic [31:0]         entry;
    mask = '0;
    for (int index = 0; index < map_length; index++) begin
      entry        = '0;
      entry[15:0]  = 16'(map_size[index]);
      entry[21:16] = 6'(map_dest[index]);
      entry[31]    = (index == map_length - 1);
      apb_access(1, 12'h400 + 12'(4 * index), entry);
      mask[map_dest[index]] = 1'b1;
    end
    page_mask[!model.active_page] = mask;
  endtask

  task automatic request_swap();
    apb_access(1, 12'h000, 32'h1);
  endtask

  task automatic wait_swapped();
    int start;
    start = model.cycle;
    while (model.swap_pending && model.cycle - start < 3 * PERIOD)
      @(posedge clk_core);
    if (model.swap_pending)
      model.fail("swap request not taken");
    wait_cycles(40);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  int phase;

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_model();
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic wait_frames(int count);
    int target;
    target = model.frames_seen + count;
    while (model.frames_seen < target)
      @(posedge clk_core);
  endtask

  task automatic wait_frame_start();
    int sync;
    sync = model.last_sync;
    while (model.last_sync == sync)
      @(posedge clk_core);
  endtask

  task automatic bring_up();
    model.reset_request = 1;
    presetn = 0;
    repeat (3) @(negedge pclk);
    presetn = 1;
    wait_cycles(4);
    model.reset_request = 0;
    wait (model.rst_n === 1'b1);
    wait_cycles(40);
  endtask

  task automatic configure();
    apb_access(1, 12'h004, PERIOD - 4);
    apb_access(1, 12'h008, 1);
  endtask

  // The period is a multiple of 4, so every frame sync, and with it every
  // swap, falls at the same phase against clk_div4.
  task automatic start_syncs();
    int next;
    next = model.cycle + 60;
    next += (phase - (next - model.release_cycle) % 4 + 4) % 4;
    model.sync_next   = next;
    model.sync_period = PERIOD;
  endtask

  task automatic traffic(int dest, int count, int length_min, int length_max);
    model.gen_min[dest]   = length_min;
    model.gen_max[dest]   = length_max;
    model.gen_count[dest] = count;
  endtask

  task automatic drain(int limit_cycles);
    int start;
    model.measure = 0;
    model.command_queue.push_back('{3, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0});
    wait_model();
    start = model.cycle;
    while (!model.idle_now && model.cycle - start < limit_cycles)
      @(posedge clk_core);
    while (!model.drained_now && model.cycle - start < limit_cycles)
      @(posedge clk_core);
    wait_cycles(400);
    model.command_queue.push_back('{4, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0});
    wait_model();
    check_all_registers();
  endtask

  // ==========================================================================
  // Maps of the scenarios
  // ==========================================================================
  // Destinations that stay in the map, in walk order
  int rest_dest [$];
  int rest_size [$];

  function automatic void rest_clear();
    rest_dest.delete();
    rest_size.delete();
  endfunction

  function automatic void rest_add(int dest, int size);
    rest_dest.push_back(dest);
    rest_size.push_back(size);
  endfunction

  // A front entry of -1 is left out. The spacer is a destination without traffic,
  // whose idle words give the scheduler time to read the lengths of the
  // destination behind it.
  localparam int SPACER = 20;

  // Without the spacer (+spacer=0) the cascade underflows on both releases,
  // which is a listed miss of the scheduler.
  int pair_spacer = 24;

  function automatic void map_front(int first, int first_size, int second, int second_size, int spacer_size = 0);
    map_clear();
    if (first >= 0)
      map_add(first, first_size);
    if (second >= 0)
      map_add(second, second_size);
    if (spacer_size > 0)
      map_add(SPACER, spacer_size);
    foreach (rest_dest[index])
      map_add(rest_dest[index], rest_size[index]);
  endfunction

  function automatic void rest_of_all();
    rest_clear();
    rest_add(10, 100);
    rest_add(11, 100);
    rest_add(14, 100);
    rest_add(15, 100);
    rest_add(8, 100);
    rest_add(9, 100);
  endfunction

  function automatic void map_all();
    rest_of_all();
    map_front(12, 48, 13, 48);
  endfunction

  // ==========================================================================
  // Removal of two destinations with held lengths
  // ==========================================================================
  // A frame that closes while its destination waits for the frame start,
  // with a committed frame of its own, has its length read ahead and its
  // slot released early. The scenario builds this for two destinations.
  // first is the active map's first entry and second follows it, both
  // ending reach words into the frame. They are paused until their
  // allocations have emptied their rings, then get one 64-byte frame each,
  // which waits. The walk's end loads first for the next frame and commits
  // its frame, and one more frame is released to it. The swap request then
  // loads the shadow page's first entry, second, for the same treatment.
  // That page (B) starts with second and first in 8-word allocations, which
  // send 7 lanes of the committed frames and leave the held ones
  // uncommitted. The page after it (C) has neither of them.
  bit scheduler_waits;

  assign scheduler_waits = dut.u_scheduler.cur_valid & dut.u_scheduler.cur_waiting
                         & dut.u_scheduler.cur_context.known;

  function automatic bit sync_near(int margin);
    return model.sync_next - model.cycle < margin;
  endfunction

  // A swap request needs 500 cycles before the frame sync, and the APB
  // access some more.
  localparam int REQUEST_MARGIN = 560;

  task automatic wait_waiting(int dest, int margin, output bit seen);
    while (!(scheduler_waits && dut.u_scheduler.cur_dest == 6'(dest)) && !sync_near(margin))
      @(posedge clk_core);
    seen = !sync_near(margin);
  endtask

  task automatic release_one(int dest, int margin, output bit seen);
    traffic(dest, 1, 64, 64);
    while (!released_dests[dest] && !sync_near(margin))
      @(posedge clk_core);
    seen = released_dests[dest];
  endtask

  task automatic remove_pair(int first, int second, int reach);
    bit seen;
    bit held;

    held = 0;
    map_front(second, 8, first, 8, pair_spacer);
    write_map();
    traffic(first, 0, 64, 64);
    traffic(second, 0, 64, 64);
    wait_frame_start();

    // first at the walk's end
    for (int attempt = 0; attempt < ATTEMPTS && !held; attempt++) begin
      wait_frame_start();
      while (model.cycle - model.last_sync < reach + 100)
        @(posedge clk_core);
      traffic(first, 1, 64, 64);
      traffic(second, 1, 64, 64);
      wait_waiting(first, REQUEST_MARGIN, seen);
      if (seen && held_dests == '0)
        release_one(first, REQUEST_MARGIN, seen);
      else
        seen = 0;
      if (seen && !sync_near(REQUEST_MARGIN)) begin
        request_swap();
        held = 1;
      end else begin
        $display("note cycle %0d: destination %0d has no released length at the end of the walk, attempt %0d",
                 model.cycle, first, attempt);
      end
    end
    // second after the request
    if (!held) begin
      request_swap();
      wait_swapped();
    end else begin
      wait_waiting(second, 20, seen);
      if (seen)
        release_one(second, 20, seen);
      wait_swapped();
    end

    // page C
    map_front(-1, 0, -1, 0);
    write_map();
    while (model.cycle - model.last_sync < 16 + 100)
      @(posedge clk_core);
    held = held && released_dests[first] && released_dests[second];
    if (!held)
      $display("note cycle %0d: released lengths of %0d and %0d before the swap: %0d %0d", model.cycle,
               first, second, released_dests[first], released_dests[second]);
    request_swap();
    wait_swapped();
  endtask

  // The first destination of the active map, paused for two frames, gets
  // one 64-byte frame after its allocation and one more while the walk's
  // end holds it for the next frame. The second frame's slot is released
  // early unless two held lengths are in the way.
  task automatic probe_early_release(int dest, int size, int frames);
    bit seen;
    traffic(dest, 0, 64, 64);
    wait_frame_start();
    wait_frame_start();
    for (int frame = 0; frame < frames; frame++) begin
      wait_frame_start();
      while (model.cycle - model.last_sync < size + 100)
        @(posedge clk_core);
      traffic(dest, 1, 64, 64);
      wait_waiting(dest, 100, seen);
      if (seen)
        traffic(dest, 1, 64, 64);
    end
    wait_frame_start();
    traffic(dest, -1, 256, 384);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  task automatic first_map();
    bring_up();
    configure();
    for (int dest = 8; dest < 16; dest++)
      traffic(dest, -1, 256, 384);
    map_all();
    write_map();
    request_swap();
    start_syncs();
    wait_swapped();
    wait_frames(3);
  endtask

  int closing_extra [$];

  task automatic closing_map();
    map_all();
    foreach (closing_extra[index])
      map_add(closing_extra[index], 48);
    write_map();
    request_swap();
    wait_swapped();
    wait_frames(2);
    drain(20000);
  endtask

  // 12 and 13 leave together. 12 is offered five 64-byte frames while it
  // is out, and the four that fit its ring rewrite the length entry of its
  // held frame. It then returns alone, and 13 stays out until the closing map.
  task automatic scenario_return();
    first_map();

    rest_of_all();
    remove_pair(12, 13, 96);
    traffic(12, 5, 64, 64);
    traffic(13, -1, 256, 384);
    probe_early_release(10, 100, 3);

    map_front(SPACER, 24, 12, 24);
    write_map();
    request_swap();
    wait_swapped();
    traffic(12, -1, 256, 384);
    wait_frames(4);

    closing_map();
  endtask

  // ==========================================================================
  // Lone destination after a removal
  // ==========================================================================
  // After 12 and 13 have left with released lengths (+alone_fill), 5 is the
  // only destination, in a 1,500-word allocation with 64-byte frames at a
  // credit-to-beat delay of 13 cycles. Full rate at that delay needs its
  // slots released early, which two held entries of absent destinations
  // would block, so every idle word with data at the traffic manager fails.
  localparam int ALONE_DEST    = 5;
  localparam int ALONE_SIZE    = 1500;
  localparam int ALONE_DELAY   = 13;
  localparam int ALONE_MEASURE = 6;

  bit alone_fill;

  task automatic lone_fill();
    longint words;
    longint alloc;
    map_clear();
    map_add(ALONE_DEST, ALONE_SIZE);
    write_map();
    traffic(ALONE_DEST, -1, 64, 64);
    request_swap();
    model.credit_delay = ALONE_DELAY;
    wait_swapped();
    wait_frames(2);

    model.strict_dest[ALONE_DEST] = 1;
    words         = model.dest_fill_words[ALONE_DEST];
    alloc         = model.dest_fill_alloc[ALONE_DEST];
    model.measure = 1;
    wait_frames(ALONE_MEASURE);
    model.measure = 0;
    model.strict_dest[ALONE_DEST] = 0;
    $display("held_swap: destination %0d alone filled %0d of %0d words at a credit-to-beat delay of %0d cycles",
             ALONE_DEST, model.dest_fill_words[ALONE_DEST] - words, model.dest_fill_alloc[ALONE_DEST] - alloc,
             ALONE_DELAY);
    if (model.dest_fill_alloc[ALONE_DEST] == alloc)
      model.fail("held_swap: no measured allocation of the lone destination");
    model.credit_delay = 1;

    closing_extra = '{ALONE_DEST};
    closing_map();
  endtask

  // Three removals of two destinations each, none of which comes back
  // before the closing map.
  task automatic scenario_cascade();
    first_map();

    rest_clear();
    rest_add(10, 48);
    rest_add(11, 48);
    rest_add(14, 100);
    rest_add(15, 100);
    rest_add(8, 100);
    rest_add(9, 100);
    remove_pair(12, 13, 96);
    probe_early_release(10, 48, 3);
    if (alone_fill) begin
      lone_fill();
      return;
    end

    rest_clear();
    rest_add(14, 48);
    rest_add(15, 48);
    rest_add(8, 100);
    rest_add(9, 100);
    remove_pair(10, 11, 96);
    probe_early_release(14, 48, 3);

    rest_clear();
    rest_add(8, 200);
    rest_add(9, 200);
    remove_pair(14, 15, 96);
    probe_early_release(8, 200, 3);

    closing_map();
  endtask

  // ==========================================================================
  // Removal at a walk cut by the frame start
  // ==========================================================================
  // FRAME_WORDS is 400 words above the frame, so fec_frame_sync cuts a walk
  // that is longer than the frame. Page A, whose walk is cut, has the
  // destination under test where the stage under test will find it at the
  // cut, and page P, a short map without it, follows at the swap of that
  // frame start.
  //
  // For the next, view and queue stages 12 is entry 0 of page A, in an
  // 8-word allocation in front of the 1900 words of 14, which span the cut.
  // While P is active, the request for A preloads 12, which then waits for
  // the frame start with one frame committed and the length of a second one
  // kept, as in the removals above. Its allocation sends 7 of the 8 lanes of
  // the committed frame, and a second entry of 12 behind 14 keeps it in the
  // stages up to the cut: next to 14, behind one allocation (queue
  // position 0, a view) or behind three (queue position 2).
  //
  // For the current stage 12 has a 600-word allocation across the cut. The
  // pins stop taking words once it is walked, so that the in-flight limit
  // holds back its committed frame while the next one closes and is kept.
  // The closing piece then waits for room as well, and the pins resume 40
  // cycles after fec_frame_sync.
  localparam int CUT_DEST        = 12;
  localparam int CUT_FRAME_WORDS = PERIOD + 400;
  localparam int CUT_FRAMES      = 6;
  localparam int CUT_RESUME      = 40;

  // Variants for the lookahead entries and queue positions
  //   entryK      12 keeps its length at the stall behind K useful entries:
  //               two frames of the next allocation (15), one of each view
  //               (9, 10), and for K = 5 the kept length of 13. 13 is
  //               entry 0 of page A, and while it waits for the frame start
  //               the queue fills up to its second entry, which is then at
  //               queue position 2 behind 12, 15, 9 and 10.
  //   neighbourQ  12 leaves the stages after its allocation at the frame
  //               start while 8, equal to 12 but for bit 2, is at queue
  //               position Q
  //   only0       16 waits as entry 0 with a kept length behind a 192-byte
  //               frame, and page A, whose second entry of 16 keeps it in
  //               the next stage, is cut once with no swap pending. The
  //               closing piece loads 16 into queue position 0, its only
  //               stage until the next stage takes it. The long first frame
  //               is not done after two 8-word allocations, so the length
  //               is still kept when the swap to P removes 16
  //   only2       16 keeps its length as entry 0 and is at queue position 2,
  //               and in no view, behind 14 until the cut
  // Bit 2 of 16 is clear, and page P does not have it.
  localparam int ENTRY_HELD       = 13;
  localparam int ONLY_DEST        = 16;
  localparam int ONLY_FIRST_BYTES = 192;

  string cut_variant = "";
  int    cut_number  = 0;

  function automatic void map_short();
    map_clear();
    map_add(8, 100);
    map_add(9, 100);
    map_add(10, 100);
    map_add(11, 100);
    map_add(14, 100);
    map_add(15, 100);
  endfunction

  function automatic void map_cut(string stage);
    map_clear();
    if (stage == "entry" && cut_number == 5) begin
      map_add(ENTRY_HELD, 8);
      map_add(CUT_DEST, 1900);
      map_add(15, 8);
      map_add(9, 8);
      map_add(10, 8);
      map_add(ENTRY_HELD, 8);
      map_add(11, 100);
      return;
    end
    if (stage == "current" || stage == "entry") begin
      map_add(8, 260);
      map_add(9, 260);
      map_add(10, 260);
      map_add(11, 260);
      map_add(14, 260);
      map_add(CUT_DEST, 600);
      map_add(15, (stage == "entry") ? 8 : 100);
      if (stage == "entry") begin
        map_add(9, 8);
        map_add(10, 8);
        map_add(11, 8);
        map_add(8, 100);
      end
      return;
    end
    if (stage == "neighbour") begin
      map_add(CUT_DEST, 8);
      map_add(14, 1900);
      map_add(15, 8);
      for (int index = 0, filler = 9; index < 4; index++) begin
        if (index == cut_number) begin
          map_add(8, 8);
        end else begin
          map_add(filler, 8);
          filler++;
        end
      end
      map_add(11, 100);
      return;
    end
    if (stage == "only") begin
      map_add(ONLY_DEST, 8);
      map_add(14, 1900);
      if (cut_number == 0) begin
        map_add(ONLY_DEST, 8);
        map_add(11, 100);
        return;
      end
      map_add(15, 8);
      map_add(8, 8);
      map_add(10, 8);
      map_add(ONLY_DEST, 8);
      map_add(11, 100);
      return;
    end
    map_add(CUT_DEST, 8);
    map_add(14, 1900);
    if (stage != "next")
      map_add(15, 8);
    if (stage == "queue") begin
      map_add(8, 8);
      map_add(9, 8);
    end
    map_add(CUT_DEST, 8);
    map_add(10, 100);
  endfunction

  bit scheduler_preloaded;

  assign scheduler_preloaded = dut.u_scheduler.cur_valid & dut.u_scheduler.cur_waiting;

  // dest waits at the front of page A with a kept length.
  task automatic cut_preload(int dest, int first_bytes);
    bit seen;
    request_swap();
    while (!(scheduler_preloaded && dut.u_scheduler.cur_dest == 6'(dest)) && !sync_near(100))
      @(posedge clk_core);
    traffic(dest, 1, first_bytes, first_bytes);
    wait_waiting(dest, 100, seen);
    if (seen)
      release_one(dest, 100, seen);
    if (!seen)
      $display("note cycle %0d: destination %0d has no released length before page A", model.cycle, dest);
    wait_swapped();
  endtask

  // 12 is walked with the pins stopped and gets one frame at a time until
  // it keeps a length. The next allocation and the views get their frames
  // first.
  task automatic cut_stall(int fill, int lead);
    int sync;
    while (!(dut.u_scheduler.cur_valid && dut.u_scheduler.cur_dest == 6'(CUT_DEST) && sync_near(lead))
           && !sync_near(200))
      @(posedge clk_core);
    model.take_pct = 0;
    if (fill > 0) begin
      traffic(15, (fill == 1) ? 1 : 2, 64, 64);
      if (fill >= 3)
        traffic(9, 1, 64, 64);
      if (fill >= 4)
        traffic(10, 1, 64, 64);
      wait_cycles(80);
    end
    for (int frame = 0; frame < CUT_FRAMES && !released_dests[CUT_DEST] && !sync_near(40); frame++) begin
      traffic(CUT_DEST, 1, 64, 64);
      wait_cycles(24);
    end
    if (!released_dests[CUT_DEST])
      $display("note cycle %0d: destination %0d has no released length at the cut", model.cycle, CUT_DEST);
    sync = model.last_sync;
    while (model.last_sync == sync)
      @(posedge clk_core);
    wait_cycles(CUT_RESUME);
    model.take_pct = 100;
  endtask

  task automatic scenario_cut(string stage);
    int paused [$];
    first_map();
    paused = '{CUT_DEST};
    if (stage == "entry")
      paused = '{CUT_DEST, ENTRY_HELD, 15, 9, 10};
    if (stage == "only") begin
      paused        = '{ONLY_DEST};
      closing_extra = '{ONLY_DEST};
    end
    foreach (paused[index])
      traffic(paused[index], 0, 64, 64);
    wait_frames(2);
    model.cut_allowed     = 1;
    model.relaxed_latency = 1;
    apb_access(1, 12'h004, CUT_FRAME_WORDS);
    map_short();
    write_map();
    request_swap();
    wait_swapped();
    map_cut(stage);
    write_map();

    // A active for one frame, then P again at the cut
    if (stage == "current" || (stage == "entry" && cut_number < 5)) begin
      request_swap();
      wait_swapped();
      request_swap();
      cut_stall((stage == "entry") ? cut_number : 0, PERIOD);
    end else if (stage == "entry") begin
      cut_preload(ENTRY_HELD, 64);
      request_swap();
      cut_stall(4, 300);
    end else if (stage == "only") begin
      cut_preload(ONLY_DEST, (cut_number == 0) ? ONLY_FIRST_BYTES : 64);
      if (cut_number == 0)
        wait_frame_start();
      request_swap();
    end else begin
      cut_preload(CUT_DEST, 64);
      request_swap();
    end
    wait_swapped();
    probe_early_release(8, 100, 3);

    // frames that fit again, then the closing map with all back
    apb_access(1, 12'h004, PERIOD - 4);
    foreach (paused[index])
      traffic(paused[index], -1, 256, 384);
    wait_frames(2);
    model.cut_allowed     = 0;
    model.relaxed_latency = 0;
    closing_map();
  endtask

  // ==========================================================================
  // Removal ahead of a measured page, timed from the pins
  // ==========================================================================
  // The steps of this case are timed from what the model knows, as a bench
  // that sees only the ports would time them. Page A is 12, 9, 10 and 11 in
  // allocations that empty their rings, then 14. Once the pins have passed
  // 11, and well before A's walk ends, 9 gets up to two 64-byte frames and
  // 10 and 11 one each, K frames in all, whose lengths fill K lookahead
  // entries while 12 waits for the next frame start. After the walk 12 gets
  // one frame, and a second one once the first has entered the block, which
  // is kept in entry K. The swap request to page M follows while at least
  // REQUEST_MARGIN cycles are left, and its preload drops 12, whose kept
  // length must then be parked. Page M is the measured page of the bench's
  // removed-destination case, 5 in 64-byte frames at a credit-to-beat delay
  // of 9 cycles under the strict fill check.
  localparam int FILL_DEST    = 12;
  localparam int FILL_PASSED  = 4 * 60 + 8;
  localparam int FILL_WALK    = 4 * 60 + 300;
  localparam int FILL_SETTLE  = 40;
  localparam int FILL_DELAY   = 9;
  localparam int FILL_FRAMES  = 6;

  function automatic bit written(int dest);
    return model.dest_queue[dest].size() == 0 && model.open_bytes[dest] == 0 && model.gen_count[dest] == 0;
  endfunction

  task automatic wait_written(int dest);
    while (!written(dest) && !sync_near(REQUEST_MARGIN))
      @(posedge clk_core);
    wait_cycles(FILL_SETTLE);
  endtask

  task automatic scenario_fill(int useful);
    bit     ready;
    longint words;
    longint alloc;

    first_map();
    traffic(FILL_DEST, 0, 64, 64);
    traffic(9, 0, 64, 64);
    traffic(10, 0, 64, 64);
    traffic(11, 0, 64, 64);
    map_clear();
    map_add(FILL_DEST, 60);
    map_add(9, 60);
    map_add(10, 60);
    map_add(11, 60);
    map_add(14, 300);
    write_map();
    request_swap();
    wait_swapped();
    wait_frames(2);

    map_clear();
    map_add(5, 1200);
    map_add(5, 40);
    map_add(5, 24);
    map_add(5, 16);
    write_map();

    // The request is made only in a frame whose walk and frames fit.
    ready = 0;
    for (int attempt = 0; attempt < 4 && !ready; attempt++) begin
      wait_frames(1);
      while (model.position < FILL_PASSED)
        @(posedge clk_core);
      traffic(9, (useful >= 2) ? 2 : useful, 64, 64);
      traffic(10, (useful >= 3) ? 1 : 0, 64, 64);
      traffic(11, (useful >= 4) ? 1 : 0, 64, 64);
      while (model.position < FILL_WALK + 16)
        @(posedge clk_core);
      traffic(FILL_DEST, 1, 64, 64);
      wait_written(FILL_DEST);
      traffic(FILL_DEST, 1, 64, 64);
      wait_written(FILL_DEST);
      ready = !sync_near(REQUEST_MARGIN);
      if (!ready)
        $display("note cycle %0d: no request in this frame, attempt %0d", model.cycle, attempt);
    end
    if (!ready)
      model.fail("bench: the request before page M was not made");
    request_swap();
    traffic(5, -1, 64, 64);
    model.credit_delay = FILL_DELAY;
    wait_swapped();

    // fill of 5
    wait_frames(2);
    model.strict_dest[5] = 1;
    words = model.dest_fill_words[5];
    alloc = model.dest_fill_alloc[5];
    model.measure = 1;
    wait_frames(FILL_FRAMES);
    model.measure = 0;
    model.strict_dest[5] = 0;
    $display("held_swap: destination 5 filled %0d of %0d words at a credit-to-beat delay of %0d cycles",
             model.dest_fill_words[5] - words, model.dest_fill_alloc[5] - alloc, FILL_DELAY);
    model.credit_delay = 1;

    traffic(FILL_DEST, -1, 256, 384);
    traffic(9, -1, 256, 384);
    traffic(10, -1, 256, 384);
    traffic(11, -1, 256, 384);
    closing_extra = '{5};
    closing_map();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string       scenario;
    string       cut_stage;
    string       variants [4] = '{"entry", "neighbour", "only", "fill"};
    int unsigned seed_value;
    bit          pass;
    bit          phase_only;

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "return";
    if (!$value$plusargs("spacer=%d", pair_spacer))
      pair_spacer = 24;
    if (!$value$plusargs("phase=%d", phase))
      phase = 0;
    if (phase < 0 || phase > 3)
      model.fail($sformatf("sync phase %0d, expected 0 to 3", phase));
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    model.seed(seed_value);
    model.cycle_limit = 90000;
    model.trace = $test$plusargs("trace");
    alone_fill  = $test$plusargs("alone_fill");
    $display("held_swap scenario %s phase %0d seed %0d period %0.6f ns", scenario, phase, seed_value, period_ns);

    // cut_STAGE, entryK, neighbourQ and onlyQ
    cut_stage = "";
    if (scenario.len() > 4 && scenario.substr(0, 3) == "cut_")
      cut_stage = scenario.substr(4, scenario.len() - 1);
    foreach (variants[index]) begin
      string name;
      name = variants[index];
      if (scenario.len() == name.len() + 1 && scenario.substr(0, name.len() - 1) == name &&
          scenario[name.len()] >= "0" && scenario[name.len()] <= "5") begin
        cut_variant = name;
        cut_number  = scenario[name.len()] - "0";
      end
    end
    if (cut_variant == "fill")
      scenario_fill(cut_number);
    else if (cut_variant != "")
      scenario_cut(cut_variant);
    else if (cut_stage != "" && cut_stage != "current" && cut_stage != "next" && cut_stage != "view" && cut_stage != "queue")
      model.fail($sformatf("unknown scenario %s", scenario));
    else if (cut_stage != "")
      scenario_cut(cut_stage);
    else if (scenario == "return")
      scenario_return();
    else if (scenario == "cascade")
      scenario_cascade();
    else
      model.fail($sformatf("unknown scenario %s", scenario));

    // swap phases
    phase_only = 1;
    for (int other = 0; other < 4; other++)
      if (model.swap_phase[other] != (other == phase))
        phase_only = 0;
    $display("swap phases seen: %0d %0d %0d %0d, swaps %0d", model.swap_phase[0], model.swap_phase[1],
             model.swap_phase[2], model.swap_phase[3], model.swaps);
    if (!phase_only)
      model.fail($sformatf("swaps not all at sync phase %0d", phase));

    check.report(scenario == "return", (scenario == "cascade" && !alone_fill) ? 3 : 1, (cut_stage != "" || cut_variant != "") ? 1 : 2,
                 cut_stage, (cut_variant == "entry") ? cut_number : -1, (cut_variant == "fill") ? cut_number : -1,
                 (cut_variant == "only") ? cut_number : -1,
                 (cut_variant == "neighbour") ? cut_number : -1, pass);
    model.finish_run();
  end

endmodule
