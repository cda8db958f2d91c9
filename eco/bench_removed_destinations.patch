Bench: removed destinations with kept lengths, in the single run

The single run gains a case for the ds_mapper Specification, section
10.10. A length read ahead whose frame slot was released early stays held
in the scheduler's lookahead after a swap removes its destination, and
two such entries stop every other early release.

With +removed=1 the single run goes on after its own checks, which are
unchanged. Four destinations drawn from the bench seed leave the map at
four successive swaps, one at each fec_frame_sync phase against clk_div4,
and each is given the frames that make it keep a length when its swap
request is made. Destination 5 then runs alone with 64-byte frames at a
credit-to-beat delay of 9 core cycles (+removed_delay=N changes it) over
six measured PON frames, and FIGURE removed_fill_pct is printed. The
first leaving destination takes a dropped frame and four more frames
while out of the map, so that its ring fills and its length entries are
written again, and it returns before a final page with every destination
drains the block. +removed=control runs the same pages and swaps with
nothing kept and prints FIGURE removed_control_fill_pct. The case and the
control are two simulations of the single run. Both end with a page of
all 64 destinations, on which each destination sends two 64-byte frames
before and after a rst_n, so that a read context that the reset leaves
standing shows at the pins.

The case sees only the ports, as it must on a gate-level netlist, so each
swap request is timed from what the model knows. A leaving destination's
late frames are queued 16 output words after the end of its walk, and
the request is made 120 core cycles later. It is made only if at least
560 cycles are then left before the next fec_frame_sync, so that the
swap is taken there, and only if the model shows the destination's
fourth frame partly sent at the east pins with every late frame written
behind it (nothing queued in the control). Otherwise the destination
drains, is given its frames again and is tried one frame later. A case
that cannot be set up in four attempts fails with a "bench:" error.
Every other failure comes from the existing port checks, and release 1.1
fails the case with "fill:" errors on destination 5. The frame-slot
check of the single run stops when the case starts (+removed_slot_check
keeps it on), because destination 5 is read before its frame closes at
the end of some allocations. Without +removed the bench runs as before.

--- a/tb/ds_mapper_tb.sv
+++ b/tb/ds_mapper_tb.sv
@@ -1227,8 +1227,9 @@
   // Test: single
   // ==========================================================================
   task automatic test_single();
-    int period;
-    int delay;
+    int    period;
+    int    delay;
+    string removed_mode;
     period = 1601;
     model.cycle_limit = 48000;
     // The Interface's credit section states full rate up to a 9-cycle
@@ -1273,6 +1274,330 @@
     if (slot_frames == 0)
       model.fail("no frame slot returned");
     report_fill();
+    if ($value$plusargs("removed=%s", removed_mode))
+      test_removed(removed_mode, period);
+  endtask
+
+  // ==========================================================================
+  // Removed destinations with kept lengths
+  // ==========================================================================
+  // Runs after the single test with +removed=1, or with +removed=control for
+  // the same pages and swaps without the frames that make a length kept.
+  // Four destinations A to D, drawn from the bench seed, leave the map at
+  // four successive swaps and stay out until the final page, except A,
+  // which returns before it.
+  //
+  //   page       entries                        traffic
+  //   load       A, 5, B, 5, C, 5, D, 5         sustained, then drained
+  //   leaving    A, then B, C and D             scripted, 32-word pages
+  //   measure    5 in single-test sizes         5 sustained
+  //   return     A, 5                           A scripted while out
+  //   final      every destination              drained
+  //   reset      all 64, before and after rst_n two frames each, drained
+  //
+  // In release 1.1 a length is kept past a frame end by the first
+  // destination of the next frame's page, while its last frame is still
+  // open, for a frame that closes after the walk has ended. A leaving
+  // destination therefore gets four frames for its 32 words, which leave
+  // the fourth one in progress at the pins, then one frame after the walk
+  // (two for C and D), and the swap request follows. The bench sees only
+  // the pins, so the moment of a request is taken from the model. The late
+  // frames are queued 16 words after the walk's end and must have entered
+  // the block 120 cycles later. The request is made only while at least 560
+  // cycles are left before the next fec_frame_sync, so that the swap takes
+  // effect there. Apart from a case that cannot be set up, every failure
+  // comes from the port checks.
+  localparam int REMOVED_STAY    = 5;
+  localparam int REMOVED_SIZE    = 32;
+  localparam int REMOVED_TRIES   = 4;
+  localparam int REMOVED_MEASURE = 7;
+  localparam int REMOVED_MARGIN  = 560;
+
+  int removed_dest        [4];
+  int removed_late_frames [4] = '{1, 1, 2, 2};
+
+  // Frames of each leaving destination still expected at the pins
+  function automatic string removed_queued();
+    string line;
+    line = "";
+    foreach (removed_dest[index])
+      line = {line, $sformatf(" %0d:%0d", removed_dest[index], model.expect_queue[removed_dest[index]].size())};
+    return $sformatf("frames queued%s", line);
+  endfunction
+
+  // A leaving destination of the case has a frame in progress at the pins
+  // and every late frame written behind it. In the control it has nothing
+  // queued.
+  function automatic bit removed_set_up(int index, bit control);
+    int dest;
+    dest = removed_dest[index];
+    if (control)
+      return model.expect_queue[dest].size() == 0;
+    return model.script_queue[index].size() == 0 && model.open_bytes[dest] == 0 && model.frame_offset[dest] > 0 &&
+           model.expect_queue[dest].size() == removed_late_frames[index] + 1;
+  endfunction
+
+  // Waits for a frame whose next fec_frame_sync falls at a phase against
+  // clk_div4 that no swap of the case has met yet, if one is left.
+  task automatic removed_wait_phase();
+    bit wanted;
+    if (model.sync_next - model.cycle < 600)
+      wait_frames(1);
+    for (int count = 0; count < 4; count++) begin
+      wanted = !model.swap_phase[(model.sync_next - model.release_cycle) % 4];
+      if (wanted || (model.swap_phase[0] && model.swap_phase[1] && model.swap_phase[2] && model.swap_phase[3]))
+        break;
+      wait_frames(1);
+    end
+  endtask
+
+  // Returns at the first frame-start word of the new page.
+  task automatic removed_swap(int period);
+    request_swap();
+    wait_swapped(3 * period);
+    wait_frames(1);
+  endtask
+
+  task automatic removed_frames(int index, int count);
+    for (int frames = 0; frames < count; frames++)
+      frame(index, removed_dest[index], 64);
+  endtask
+
+  task automatic removed_after_walk(int walk);
+    while (model.position < walk + 16)
+      @(posedge clk_core);
+  endtask
+
+  // The page of one leaving destination has become active with its four
+  // frames queued. After the walk it gets its late frames and the next one
+  // gets four frames. A request that would come too late for the next frame
+  // start, or for a case not set up at the pins, is not made. The
+  // destination then drains, gets four frames again and is tried in the
+  // frame after.
+  task automatic removed_leave(int index, bit control, int period);
+    int dest;
+    bit ready;
+    dest  = removed_dest[index];
+    ready = 0;
+    for (int attempt = 1; attempt <= REMOVED_TRIES && !ready; attempt++) begin
+      if (attempt > 1)
+        wait_frames(1);
+      removed_after_walk(REMOVED_SIZE);
+      if (!control) begin
+        removed_frames(index, removed_late_frames[index]);
+        if (attempt == 1 && index < 3)
+          removed_frames(index + 1, 4);
+      end
+      wait_cycles(120);
+      ready = model.sync_next - model.cycle >= REMOVED_MARGIN && removed_set_up(index, control);
+      $display("removed: destination %0d leaving, attempt %0d, sync phase %0d in %0d cycles, %0d bytes of its frame sent, %s",
+               dest, attempt, (model.sync_next - model.release_cycle) % 4, model.sync_next - model.cycle,
+               model.frame_offset[dest], removed_queued());
+      if (!ready && !control) begin
+        wait_frames(1);
+        removed_after_walk(REMOVED_SIZE);
+        removed_frames(index, 4);
+      end
+    end
+    if (!ready)
+      model.fail($sformatf("bench: destination %0d not set up to leave after %0d attempts", dest, REMOVED_TRIES));
+  endtask
+
+  task automatic test_removed(string mode, int period);
+    bit     control;
+    int     delay;
+    int     start;
+    int     frames;
+    int     queued;
+    int     load_walk;
+    longint words_before;
+    longint alloc_before;
+    longint words_measured;
+    longint alloc_measured;
+    real    fill;
+    string  kind;
+    string  figure;
+
+    control = mode == "control";
+    kind    = control ? "control" : "case";
+    figure  = control ? "removed_control_fill_pct" : "removed_fill_pct";
+    if (mode != "1" && !control) begin
+      model.fail($sformatf("unknown +removed=%s", mode));
+      return;
+    end
+    if (!$value$plusargs("removed_delay=%d", delay))
+      delay = 9;
+    model.credit_delay = delay;
+    model.cycle_limit  = model.cycle + 80000;
+    for (int phase = 0; phase < 4; phase++)
+      model.swap_phase[phase] = 0;
+    $display("removed: %s, credit-to-beat delay %0d cycles", kind, delay);
+
+    // The frame-slot check of the single test assumes that a frame is
+    // committed before its first queue word is read. Destination 5 is sent
+    // while its frame is still open at the end of some pages of this case,
+    // so the check stops here unless +removed_slot_check is given.
+    slot_check = $test$plusargs("removed_slot_check");
+
+    // leaving destinations, never 5
+    foreach (removed_dest[index]) begin
+      bit taken;
+      do begin
+        removed_dest[index] = model.random_range(6, NUM_DEST - 1);
+        taken = 0;
+        for (int other = 0; other < index; other++)
+          taken |= removed_dest[other] == removed_dest[index];
+      end while (taken);
+    end
+    $display("removed: leaving destinations %0d %0d %0d %0d", removed_dest[0], removed_dest[1], removed_dest[2],
+             removed_dest[3]);
+
+    // Sustained load from the first frame of the load page. Traffic queued
+    // before the swap, or lengths of destination 5 kept from the single
+    // test's pages, would fill the lookahead and leave idle words in the
+    // first allocation of that frame.
+    foreach (removed_dest[index]) begin
+      model.gen_min[removed_dest[index]] = 64;
+      model.gen_max[removed_dest[index]] = 64;
+    end
+    map_clear();
+    foreach (removed_dest[index]) begin
+      map_add(removed_dest[index], 40);
+      map_add(REMOVED_STAY, 200);
+    end
+    load_walk = map_total();
+    write_map();
+    removed_wait_phase();
+    removed_swap(period);
+    model.gen_count[REMOVED_STAY] = -1;
+    foreach (removed_dest[index])
+      model.gen_count[removed_dest[index]] = -1;
+    wait_frames(model.random_range(2, 3));
+
+    // drain, then the first leaving page
+    stop_frames();
+    start = model.cycle;
+    wait_model();
+    while (!model.drained_now && model.cycle - start < 4 * period)
+      @(posedge clk_core);
+    map_clear();
+    map_add(removed_dest[0], REMOVED_SIZE);
+    write_map();
+    removed_wait_phase();
+    removed_after_walk(load_walk);
+    if (!control)
+      removed_frames(0, 4);
+    removed_swap(period);
+
+    // Four successive swaps, each requested after the walk of a leaving
+    // destination whose last frame is still in progress. The first one takes
+    // frames while it is out of the map, a frame dropped for its first beat,
+    // whose drop credits return the slot of its kept length, then four
+    // frames that fill the ring and write every length entry again.
+    for (int index = 0; index < 4; index++) begin
+      map_clear();
+      if (index < 3)
+        map_add(removed_dest[index + 1], REMOVED_SIZE);
+      else begin
+        map_add(REMOVED_STAY, 1200);
+        map_add(REMOVED_STAY, 40);
+        map_add(REMOVED_STAY, 24);
+        map_add(REMOVED_STAY, 16);
+      end
+      write_map();
+      removed_leave(index, control, period);
+      if (index == 3)
+        model.gen_count[REMOVED_STAY] = -1;
+      removed_swap(period);
+      if (index == 0) begin
+        frame(0, removed_dest[0], 64, VIOL_KEEP, 0, 0);
+        frame(0, removed_dest[0], 64);
+        frame(0, removed_dest[0], 72);
+        frame(0, removed_dest[0], 64);
+        frame(0, removed_dest[0], 80);
+      end
+    end
+    $display("removed: measure page active, %s", removed_queued());
+
+    // measured fill of the remaining destination
+    wait_frames(1);
+    words_before  = model.fill_words;
+    alloc_before  = model.fill_alloc;
+    frames        = model.measured_frames;
+    model.measure = 1;
+    wait_frames(REMOVED_MEASURE);
+    model.measure = 0;
+    words_measured = model.fill_words - words_before;
+    alloc_measured = model.fill_alloc - alloc_before;
+    fill = (alloc_measured == 0) ? 0.0 : $floor((real'(words_measured) * 10000.0) / real'(alloc_measured)) / 100.0;
+    $display("// removed: alloc fill ratio %0d/%0d words over %0d frames of destination %0d", words_measured,
+             alloc_measured, model.measured_frames - frames, REMOVED_STAY);
+    $display("FIGURE %s %0.2f", figure, fill);
+    if (alloc_measured == 0)
+      model.fail("removed: no measured allocation");
+
+    // the first leaving destination returns
+    queued = 0;
+    for (int index = 0; index < model.expect_queue[removed_dest[0]].size(); index++)
+      queued += model.expect_queue[removed_dest[0]][index].length;
+    $display("removed: destination %0d returns with %0d frames of %0d bytes queued, %0d of 24 queue words in use",
+             removed_dest[0], model.expect_queue[removed_dest[0]].size(), queued,
+             24 - model.word_credit[removed_dest[0]] - model.word_waiting[removed_dest[0]]);
+    map_clear();
+    map_add(removed_dest[0], 40);
+    map_add(REMOVED_STAY, 1200);
+    write_map();
+    removed_wait_phase();
+    removed_swap(period);
+    wait_frames(2);
+
+    // final page with every destination, then drain
+    map_clear();
+    foreach (removed_dest[index])
+      map_add(removed_dest[index], 40);
+    map_add(REMOVED_STAY, 1000);
+    write_map();
+    removed_wait_phase();
+    removed_swap(period);
+    wait_frames(2);
+    drain(16000);
+    for (int phase = 0; phase < 4; phase++)
+      if (!model.swap_phase[phase])
+        model.fail($sformatf("removed: swap at sync phase %0d (mod 4 from reset release) not seen", phase));
+    $display("removed: swap phases seen: %0d %0d %0d %0d", model.swap_phase[0], model.swap_phase[1],
+             model.swap_phase[2], model.swap_phase[3]);
+    removed_reset(period);
+  endtask
+
+  // Every destination sends the same frames on a page of all 64 before and
+  // after a rst_n. Before it, each read context leaves its reset value. A
+  // context that the reset leaves standing then counts data that the new
+  // frames never wrote, and sends too little or too much after the rst_n.
+  task automatic removed_reset(int period);
+    model.cycle_limit = model.cycle + 40000;
+    map_clear();
+    for (int dest = 0; dest < NUM_DEST; dest++)
+      map_add(dest, 16);
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1) begin
+        model.reset_hold    = 10;
+        model.reset_request = 1;
+        wait (model.rst_n === 1'b0);
+        model.reset_request = 0;
+        wait (model.rst_n === 1'b1);
+        slot_words  = 0;
+        slot_frames = 0;
+        wait_cycles(60);
+        configure(period - 4, 1);
+      end
+      write_map();
+      request_swap();
+      wait_swapped(3 * period);
+      generate_frames(0, NUM_DEST, 2, 64, 64);
+      wait_frames(2);
+      drain(8000);
+    end
+    $display("removed: every destination sent two frames before and after a rst_n");
   endtask
 
   // ==========================================================================
