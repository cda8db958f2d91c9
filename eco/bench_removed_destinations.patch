Bench: removed destinations with kept lengths, in the single run

The single run gains a case for the ds_mapper Specification, section
10.10. A length read ahead whose frame slot was released early stays held
in the scheduler's lookahead after a swap removes its destination, and
two such entries stop every other early release.

With +removed=1 the single run goes on after its own checks. Four
destinations drawn from the bench seed leave the map at four successive
swaps, one at each fec_frame_sync phase against clk_div4, and each is
given the frames that make it keep a length when its swap request is
made. The second of them leaves at a walk that fec_frame_sync cuts. Its
page is longer than the frame, with FRAME_WORDS 400 words above it, and
it waits at entry 0 with a committed frame and the kept length of the
next one, while its second entry behind the cut keeps it in the walk's
stages until the swap. Destination 5 then runs alone with 64-byte frames
at a credit-to-beat delay of 9 core cycles (+removed_delay=N changes it)
over six measured PON frames, and FIGURE removed_fill_pct is printed. The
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
drains, is given its frames again and is tried one frame later. The
destination that leaves at the cut gets its second frame 200 cycles
after the swap request that preloads it, and its own request follows
once its 8-word allocation has passed with a frame in progress and a
closed frame behind it. A case that cannot be set up in four attempts
fails with a "bench:" error. Every other failure comes from the existing
port checks, and release 1.1 fails the case with "fill:" errors on
destination 5.

After the final page a destination keeps a length in each lookahead entry
in turn and beside queue positions 0 to 2, and is removed each time, timed
from the model in the same way. Entries 0 to 4 are reached with up to four
lengths of other destinations read ahead, entry 5 at a cut walk during
which fec_take is held low, and the queue positions at cut walks with the
destination whose number differs in bit 2 at that position. No port shows
where a length is held, so the scheduler's own check of held entries
outside the walk's stages reports a fault of their parking there. At queue
position 0 alone, a length parked while its destination is still staged
is read again and its slot released a second time, which the credit
checks see ("frame slots 5 above SLOTS").

The frame-slot check of the single run follows the ds_mapper Interface,
section 3.2, for open frames as well and stays on in the case and its
control. A frame sent while it is still open returns its slot after its
commit, which the pins do not show. The commit comes at least 14 core
cycles before the header of the frame's last fragment on fec_data, and a
slot freed at the commit can leave with a credit from 3 core cycles after
it. Each slot of destination 5 must therefore return at the latest with
the later of the word credit of its frame's first queue word and the
first credit of destination 5 in or after the 11th core cycle before that
header. The model records the credits and last-fragment headers of one
destination for this. Without +removed the other runs are unchanged.

--- a/tb/ds_mapper_tb.sv
+++ b/tb/ds_mapper_tb.sv
@@ -1199,36 +1199,110 @@
   // ==========================================================================
   // Frame slot return against word credits
   // ==========================================================================
-  // Frames of slot_dest are slot_units queue words long. The slot of frame n
-  // must come back at the latest with the word credit of its first queue
-  // word, number slot_units * n from rst_n (Interface, section 3.2).
+  // Frames of slot_dest are slot_units queue words long, and frame n's first
+  // queue word is word credit slot_units * n from rst_n. Slot n must come
+  // back at the latest with the later of two credits (Interface, section
+  // 3.2): that word credit, which bounds a frame whose length is known before
+  // its first fragment, and the first credit of slot_dest in or after cycle
+  // SLOT_END_LEAD before the header of the frame's last fragment at the east
+  // pins, which bounds a frame sent while it is still open. The later of the
+  // two holds for every frame, so the pins need not show which kind it was.
+  localparam int SLOT_END_LEAD = 11;
+
   bit slot_check = 0;
   int slot_dest;
   int slot_units;
   int slot_words;
   int slot_frames;
   int slot_latest;
+  int slot_open;
+  int slot_closest;
+  int slot_resolved;
+  int slot_returned;
+  int slot_credit [$];
+
+  // Credits and frame ends are taken from the model, which records them at
+  // the falling edge, so the queues are read at the rising edge after it.
+  function automatic void slot_restart();
+    model.watch_dest = slot_dest;
+    model.watch_credit_cycle.delete();
+    model.watch_credit_frame.delete();
+    model.watch_end_cycle.delete();
+    slot_credit.delete();
+    slot_returned += slot_frames;
+    slot_words    = 0;
+    slot_frames   = 0;
+    slot_resolved = 0;
+  endfunction
+
+  // Index of the first credit of slot_dest in or after a cycle, or -1
+  function automatic int slot_credit_from(int from_cycle);
+    int index;
+    index = model.watch_credit_cycle.size();
+    while (index > 0 && model.watch_credit_cycle[index - 1] >= from_cycle)
+      index--;
+    return (index < model.watch_credit_cycle.size()) ? index : -1;
+  endfunction
 
-  always @(negedge clk_core) begin
-    if (slot_check && rst_n === 1'b1 && credit_valid === 1'b1 && credit_dest == slot_dest) begin
-      if (credit_frame === 1'b1) begin
-        if (slot_words > slot_units * slot_frames)
-          model.fail($sformatf("frame slot %0d returned with word credit %0d, after the frame's first word %0d",
-                               slot_frames, slot_words, slot_units * slot_frames));
-        if (slot_words - slot_units * slot_frames > slot_latest)
-          slot_latest = slot_words - slot_units * slot_frames;
+  function automatic void slot_scan();
+    int first;
+    int bound;
+    int returned;
+    int lead;
+    while (slot_words < model.watch_credit_cycle.size()) begin
+      if (model.watch_credit_frame[slot_words]) begin
+        slot_credit.push_back(slot_words);
         slot_frames++;
       end
       slot_words++;
     end
-  end
+    while (slot_resolved < slot_frames || slot_resolved < model.watch_end_cycle.size()) begin
+      first    = slot_units * slot_resolved;
+      returned = (slot_resolved < slot_frames) ? slot_credit[slot_resolved] : -1;
+      if (returned >= 0 && returned <= first) begin
+        if (returned - first > slot_latest)
+          slot_latest = returned - first;
+      end else begin
+        if (slot_resolved >= model.watch_end_cycle.size())
+          break;
+        lead  = model.watch_end_cycle[slot_resolved] - SLOT_END_LEAD;
+        bound = slot_credit_from(lead);
+        if (bound >= 0 && bound < first)
+          bound = first;
+        if (returned < 0 && (bound < 0 || slot_words <= bound))
+          break;
+        if (returned < 0 || (bound >= 0 && returned > bound)) begin
+          model.fail($sformatf("frame slot %0d not returned by word credit %0d, the later of its frame's first word %0d and the first credit in or after cycle %0d, %0d cycles before its last fragment's header",
+                               slot_resolved, bound, first, lead, SLOT_END_LEAD));
+        end else begin
+          slot_open++;
+          if (lead - model.watch_credit_cycle[returned - 1] < slot_closest)
+            slot_closest = lead - model.watch_credit_cycle[returned - 1];
+        end
+      end
+      slot_resolved++;
+    end
+  endfunction
+
+  always @(posedge clk_core)
+    if (slot_check && rst_n === 1'b1)
+      slot_scan();
+
+  function automatic void slot_report();
+    $display("frame slots: %0d returned, the latest %0d word credits after its frame's first word",
+             slot_returned + slot_frames, slot_latest);
+    if (slot_open > 0)
+      $display("frame slots: %0d returned after their frame's first word, the closest %0d cycles inside the frame-end bound",
+               slot_open, slot_closest);
+  endfunction
 
   // ==========================================================================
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
@@ -1236,11 +1310,16 @@
     if (!$value$plusargs("credit_delay=%d", delay))
       delay = 1;
     model.credit_delay = delay;
-    slot_dest   = 5;
-    slot_units  = 4;
-    slot_latest = -slot_units * 4;
-    slot_check  = 1;
+    slot_dest     = 5;
+    slot_units    = 4;
+    slot_latest   = -slot_units * 4;
+    slot_open     = 0;
+    slot_closest  = 1 << 30;
+    slot_returned = 0;
+    slot_frames   = 0;
     bring_up();
+    slot_restart();
+    slot_check = 1;
     model.gen_count[5] = -1;
     model.gen_min[5]   = 64;
     model.gen_max[5]   = 64;
@@ -1268,11 +1347,656 @@
     wait_frames(4);
     drain(6000);
     $display("credit-to-beat delay %0d cycles", delay);
-    $display("frame slots: %0d returned, the latest %0d word credits after its frame's first word",
-             slot_frames, slot_latest);
+    slot_report();
     if (slot_frames == 0)
       model.fail("no frame slot returned");
     report_fill();
+    if ($value$plusargs("removed=%s", removed_mode)) begin
+      test_removed(removed_mode, period);
+      slot_report();
+    end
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
+  //   leaving    A                              scripted, 32-word page
+  //   cut        B, 4, B                        B scripted, walk cut
+  //   leaving    C, then D                      scripted, 32-word pages
+  //   measure    5 in single-test sizes         5 sustained
+  //   return     A, 5                           A scripted while out
+  //   final      every destination              drained
+  //   reset      all 64, before and after rst_n two frames each, drained
+  //
+  // In release 1.1 a length is kept past a frame end by the first
+  // destination of the next frame's page, while its last frame is still
+  // open, for a frame that closes after the walk has ended. A, C and D
+  // therefore get four frames for their 32 words, which leave the fourth
+  // one in progress at the pins, then one frame after the walk (two for C
+  // and D), and the swap request follows. B leaves at a walk cut by
+  // fec_frame_sync instead (removed_cut_page). The bench sees only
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
+  localparam int REMOVED_CUT     = 1;
+  localparam int REMOVED_FILLER  = 4;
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
+  task automatic removed_frames_to(int dest, int count);
+    for (int frames = 0; frames < count; frames++)
+      frame(0, dest, 64);
+  endtask
+
+  // The page of leaving destination REMOVED_CUT is longer than the frame,
+  // with FRAME_WORDS 400 words above it, so fec_frame_sync cuts its walk
+  // inside the filler allocation. The destination waits at entry 0 with a
+  // committed frame and the kept length of the next one. Its 8-word
+  // allocation sends 7 lanes of the first frame, and its second entry behind
+  // the cut keeps it in the walk's stages until the swap that removes it,
+  // taken at the cut.
+  localparam int REMOVED_CUT_SIZE = 8;
+
+  task automatic removed_cut_page(int period);
+    map_add(removed_dest[REMOVED_CUT], REMOVED_CUT_SIZE);
+    map_add(REMOVED_FILLER, period + 300);
+    map_add(removed_dest[REMOVED_CUT], REMOVED_CUT_SIZE);
+    model.cut_allowed     = 1;
+    model.relaxed_latency = 1;
+    reg_write(12'h004, period + 400);
+  endtask
+
+  // The request preloads the destination at entry 0 of the cut page, where
+  // its one closed frame is committed. Its second frame closes while it
+  // waits there, so that the scheduler reads that length ahead and keeps it.
+  localparam int REMOVED_PRELOAD = 200;
+
+  task automatic removed_swap_cut(bit control, int period);
+    request_swap();
+    wait_cycles(REMOVED_PRELOAD);
+    if (!control)
+      removed_frames(REMOVED_CUT, 1);
+    wait_swapped(3 * period);
+    wait_frames(1);
+  endtask
+
+  // The swap is requested once the destination's allocation has passed with
+  // a frame in progress at the pins and a closed frame behind it, or with
+  // nothing queued in the control. Otherwise it gets two more frames and is
+  // tried in the next frame.
+  task automatic removed_leave_cut(bit control);
+    int dest;
+    bit ready;
+    dest  = removed_dest[REMOVED_CUT];
+    ready = 0;
+    for (int attempt = 1; attempt <= REMOVED_TRIES && !ready; attempt++) begin
+      if (attempt > 1)
+        wait_frames(1);
+      removed_after_walk(REMOVED_CUT_SIZE);
+      if (attempt == 1 && !control)
+        removed_frames(REMOVED_CUT + 1, 4);
+      if (control)
+        ready = model.expect_queue[dest].size() == 0;
+      else
+        ready = model.open_bytes[dest] == 0 && model.frame_offset[dest] > 0 && model.expect_queue[dest].size() >= 2;
+      ready &= model.sync_next - model.cycle >= REMOVED_MARGIN;
+      $display("removed: destination %0d leaving at a cut walk, attempt %0d, sync phase %0d in %0d cycles, %0d bytes of its frame sent, %s",
+               dest, attempt, (model.sync_next - model.release_cycle) % 4, model.sync_next - model.cycle,
+               model.frame_offset[dest], removed_queued());
+      if (!ready && !control)
+        removed_frames(REMOVED_CUT, 2);
+    end
+    if (!ready)
+      model.fail($sformatf("bench: destination %0d not set up to leave at a cut walk after %0d attempts", dest, REMOVED_TRIES));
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
+          removed_frames(index + 1, (index + 1 == REMOVED_CUT) ? 1 : 4);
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
+      if (index + 1 == REMOVED_CUT)
+        removed_cut_page(period);
+      else if (index < 3)
+        map_add(removed_dest[index + 1], REMOVED_SIZE);
+      else begin
+        map_add(REMOVED_STAY, 1200);
+        map_add(REMOVED_STAY, 40);
+        map_add(REMOVED_STAY, 24);
+        map_add(REMOVED_STAY, 16);
+      end
+      write_map();
+      if (index == REMOVED_CUT)
+        removed_leave_cut(control);
+      else
+        removed_leave(index, control, period);
+      if (index == 3)
+        model.gen_count[REMOVED_STAY] = -1;
+      if (index + 1 == REMOVED_CUT)
+        removed_swap_cut(control, period);
+      else
+        removed_swap(period);
+      if (index == REMOVED_CUT) begin
+        reg_write(12'h004, period - 4);
+        wait_frames(1);
+        model.cut_allowed     = 0;
+        model.relaxed_latency = 0;
+      end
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
+    held_positions(control, period);
+    removed_reset(period);
+  endtask
+
+  // ==========================================================================
+  // Held lengths at each lookahead entry and queue position
+  // ==========================================================================
+  // After the final page a destination keeps a length in each lookahead
+  // entry in turn, and beside each queue position that can decide a
+  // parking, and is then removed, timed from the model as above. No port
+  // shows where a length is held, so the scheduler's own check of held
+  // entries outside the walk's stages reports a parking fault here. The
+  // exception is queue position 0 with no other stage, where a length
+  // parked too early is read again and its slot released a second time,
+  // which the credit checks see.
+  //
+  //   step        page after P                    removed
+  //   entry K     12, 9, 10, 11 (60 words), 14    12, K lengths of 9 to 11 ahead
+  //   next to Q   12, 14 (cut), 15, 9 to 11, 11   12, with 8 at queue position Q
+  //   only 0      16, 14 (cut), 15, 8, 10, 11     16, preloaded twice
+  //   entry 5     13, 12 (cut), 15, 9, 10, 13, 11 12 and 13, take held low
+  //
+  // Page P holds 8 to 11, 14 and 15, which send sustained traffic, and 12
+  // and 16, which send what they kept before. The entry steps use no P.
+  localparam int HELD_DEST   = 12;
+  localparam int HELD_TWIN   = 8;
+  localparam int HELD_ONLY   = 16;
+  localparam int HELD_PASSED = 4 * 60 + 8;
+  localparam int HELD_WALK   = 4 * 60 + 300;
+  localparam int HELD_SHORT  = 6 * 100 + 2 * 40;
+  localparam int HELD_SETTLE = 40;
+
+  int held_busy [6] = '{8, 9, 10, 11, 14, 15};
+
+  // One 64-byte frame, then the time for its close to reach the scheduler
+  task automatic held_send(int dest);
+    frame(0, dest, 64);
+    wait_model();
+    while (!(model.scripts_done_now && model.open_bytes[dest] == 0) && model.sync_next - model.cycle > REMOVED_MARGIN)
+      @(posedge clk_core);
+    wait_cycles(HELD_SETTLE);
+  endtask
+
+  // The destination waits as entry 0 of the next frame. Its first frame is
+  // committed there, and the second one's length is read ahead and kept.
+  task automatic held_keep(int dest, bit control);
+    if (control)
+      return;
+    held_send(dest);
+    held_send(dest);
+  endtask
+
+  task automatic held_request(string step, int period);
+    if (model.sync_next - model.cycle < REMOVED_MARGIN)
+      model.fail($sformatf("bench: %s, swap request %0d cycles before fec_frame_sync", step,
+                           model.sync_next - model.cycle));
+    request_swap();
+  endtask
+
+  // 9 to 11 close entry frames after the pins have passed them, and their
+  // lengths fill the first K lookahead entries while 12 waits for the next
+  // frame start and keeps its own length in entry K. The request to page M
+  // drops the preloaded 12.
+  task automatic held_entry(int entry, bit control, int period);
+    map_clear();
+    map_add(HELD_DEST, 60);
+    map_add(9, 60);
+    map_add(10, 60);
+    map_add(11, 60);
+    map_add(14, 300);
+    write_map();
+    request_swap();
+    wait_swapped(3 * period);
+    wait_frames(2);
+    map_clear();
+    map_add(REMOVED_STAY, 300);
+    write_map();
+    wait_frames(1);
+    while (model.position < HELD_PASSED)
+      @(posedge clk_core);
+    removed_frames_to(9, (entry >= 2) ? 2 : entry);
+    removed_frames_to(10, (entry >= 3) ? 1 : 0);
+    removed_frames_to(11, (entry >= 4) ? 1 : 0);
+    while (model.position < HELD_WALK + 16)
+      @(posedge clk_core);
+    held_keep(HELD_DEST, control);
+    held_request($sformatf("entry %0d", entry), period);
+    wait_swapped(3 * period);
+    wait_frames(1);
+    $display("removed: destination %0d removed with lookahead entry %0d in reach", HELD_DEST, entry);
+  endtask
+
+  // Page A is longer than the frame, so fec_frame_sync cuts its walk inside
+  // 14's allocation. The removed destination is preloaded as A's entry 0 by
+  // the request, keeps a length there, sends 7 of the 8 lanes of its first
+  // frame at A's frame start and then leaves every stage, while queue
+  // position Q holds 8 (next to 12), or while a second preload of the same
+  // page leaves 16 at position 0 alone for one cycle. The swap back to P is
+  // taken at the cut.
+  task automatic held_queue(int position, bit only, bit control, int period);
+    int dest;
+    dest = only ? HELD_ONLY : HELD_DEST;
+    map_clear();
+    foreach (held_busy[index])
+      map_add(held_busy[index], 100);
+    map_add(HELD_DEST, 40);
+    map_add(HELD_ONLY, 40);
+    write_map();
+    request_swap();
+    wait_swapped(3 * period);
+    map_clear();
+    map_add(dest, 8);
+    map_add(14, period + 300);
+    map_add(15, 8);
+    if (only) begin
+      map_add(8, 8);
+      map_add(10, 8);
+    end else begin
+      for (int index = 0, filler = 9; index < 4; index++)
+        if (index == position)
+          map_add(HELD_TWIN, 8);
+        else
+          map_add(filler++, 8);
+    end
+    map_add(11, 100);
+    write_map();
+    wait_frames(1);
+    while (model.position < HELD_SHORT + 16)
+      @(posedge clk_core);
+    held_request(only ? "only 0" : $sformatf("next to %0d", position), period);
+    wait_cycles(REMOVED_PRELOAD);
+    held_keep(dest, control);
+    if (only)
+      reg_write(12'h004, period + 404);
+    wait_swapped(3 * period);
+    request_swap();
+    wait_swapped(3 * period);
+    wait_frames(1);
+    if (only)
+      reg_write(12'h004, period + 400);
+    $display("removed: destination %0d removed at a cut, %s", dest,
+             only ? "alone at queue position 0" : $sformatf("with %0d at queue position %0d", HELD_TWIN, position));
+  endtask
+
+  // Entry 5 is reached with five useful entries ahead of the kept length:
+  // the next allocation's two lengths, one of each view and the kept length
+  // of 13, which waits at queue position 2 behind 12's allocation across the
+  // cut. The pins stop taking words while 12 is walked, so that the
+  // in-flight limit holds back its committed frame while the next one closes
+  // and is kept. The cut's swap removes 12 and 13.
+  localparam int HELD_SECOND = 13;
+  localparam int HELD_STALL  = 300;
+  localparam int HELD_RESUME = 40;
+
+  task automatic held_entry_last(bit control, int period);
+    int sync;
+    foreach (held_busy[index])
+      if (held_busy[index] != 8 && held_busy[index] != 11 && held_busy[index] != 14)
+        model.gen_count[held_busy[index]] = 0;
+    map_clear();
+    foreach (held_busy[index])
+      map_add(held_busy[index], 100);
+    map_add(HELD_DEST, 40);
+    map_add(HELD_ONLY, 40);
+    write_map();
+    request_swap();
+    wait_swapped(3 * period);
+    wait_frames(1);
+    map_clear();
+    map_add(HELD_SECOND, 8);
+    map_add(HELD_DEST, period + 300);
+    map_add(15, 8);
+    map_add(9, 8);
+    map_add(10, 8);
+    map_add(HELD_SECOND, 8);
+    map_add(11, 100);
+    write_map();
+    wait_frames(1);
+    while (model.position < HELD_SHORT + 16)
+      @(posedge clk_core);
+    held_request("entry 5", period);
+    wait_cycles(REMOVED_PRELOAD);
+    held_keep(HELD_SECOND, control);
+    wait_swapped(3 * period);
+    request_swap();
+
+    while (model.sync_next - model.cycle > HELD_STALL)
+      @(posedge clk_core);
+    model.take_pct = 0;
+    removed_frames_to(15, 2);
+    removed_frames_to(9, 1);
+    removed_frames_to(10, 1);
+    wait_cycles(80);
+    for (int count = 0; count < 6 && !control && model.sync_next - model.cycle > HELD_RESUME; count++) begin
+      frame(0, HELD_DEST, 64);
+      wait_cycles(24);
+    end
+    sync = model.last_sync;
+    while (model.last_sync == sync)
+      @(posedge clk_core);
+    wait_cycles(HELD_RESUME);
+    model.take_pct = 100;
+    wait_swapped(3 * period);
+    wait_frames(1);
+    $display("removed: destinations %0d and %0d removed at a cut, lookahead entry 5 in reach", HELD_DEST, HELD_SECOND);
+  endtask
+
+  task automatic held_positions(bit control, int period);
+    model.cycle_limit = model.cycle + 120000;
+    for (int entry = 0; entry < 5; entry++)
+      held_entry(entry, control, period);
+
+    model.cut_allowed     = 1;
+    model.relaxed_latency = 1;
+    reg_write(12'h004, period + 400);
+    foreach (held_busy[index]) begin
+      model.gen_count[held_busy[index]] = -1;
+      model.gen_min[held_busy[index]]   = 256;
+      model.gen_max[held_busy[index]]   = 384;
+    end
+    for (int position = 0; position < 3; position++)
+      held_queue(position, 0, control, period);
+    held_queue(0, 1, control, period);
+    held_entry_last(control, period);
+    reg_write(12'h004, period - 4);
+
+    // every destination of these steps back, then drain
+    map_clear();
+    foreach (held_busy[index])
+      map_add(held_busy[index], 100);
+    map_add(HELD_DEST, 100);
+    map_add(HELD_ONLY, 100);
+    map_add(HELD_SECOND, 100);
+    map_add(REMOVED_STAY, 100);
+    write_map();
+    removed_wait_phase();
+    removed_swap(period);
+    wait_frames(1);
+    model.cut_allowed     = 0;
+    model.relaxed_latency = 0;
+    wait_frames(1);
+    drain(16000);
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
+        slot_restart();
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
--- a/tb/ds_mapper_model.sv
+++ b/tb/ds_mapper_model.sv
@@ -153,6 +153,7 @@
   bit     trace           = 0;
   bit     fill_figure     = 0;
   int     error_prints    = 40;
+  int     watch_dest      = -1;
   int     gen_count       [NUM_DEST];
   int     gen_min         [NUM_DEST];
   int     gen_max         [NUM_DEST];
@@ -166,6 +167,11 @@
   bit       drained_now;
   bit       scripts_done_now;
 
+  // Credits and last-fragment headers of watch_dest, in pin order from rst_n
+  int     watch_credit_cycle [$];
+  bit     watch_credit_frame [$];
+  int     watch_end_cycle    [$];
+
   // ==========================================================================
   // Run state
   // ==========================================================================
@@ -727,6 +733,10 @@
     if (slot_credit[dest] + slot_waiting[dest] > SLOTS)
       fail($sformatf("destination %0d: frame slots %0d above SLOTS", dest, slot_credit[dest] + slot_waiting[dest]));
     credit_line.push_back('{cycle + credit_delay, dest, credit_frame});
+    if (dest == watch_dest) begin
+      watch_credit_cycle.push_back(cycle);
+      watch_credit_frame.push_back(credit_frame);
+    end
 
     credits_seen[dest]++;
     if (credit_frame)
@@ -1082,6 +1092,8 @@
                        dest, expected.id, aborted, expected.aborted));
     end
     received[dest] += length;
+    if (last && dest == watch_dest)
+      watch_end_cycle.push_back(cycle);
     if (frag_left == 0)
       fragment_done();
   endfunction
@@ -1380,6 +1392,9 @@
       script_wait[lane] = 0;
     end
     credit_line.delete();
+    watch_credit_cycle.delete();
+    watch_credit_frame.delete();
+    watch_end_cycle.delete();
     frame_queue.delete();
     alloc_queue.delete();
     unit_source       = -1;
