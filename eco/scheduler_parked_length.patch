Scheduler: parked lengths of destinations outside the walk

Release 1.1 keeps a length whose frame slot was released early in a held
lookahead entry until the frame is committed. When a map swap removes the
destination, the entry stays held until the destination is served again,
and two such entries stop every other early release and occupy two of the
six lookahead entries. The remaining destinations then lose fill at the
pins (ds_mapper Specification, section 10.10).

Change:
- A held entry whose destination is in none of the walk's stages (entry
  queue, views, next and current allocation) is moved, one a cycle, into
  that destination's context, and its lookahead entry is freed. The
  context gains four fields at its top: parked, parked_aborted,
  parked_tail[2:0] and parked_lanes[6:0], which are bits 40, 39, 38:36
  and 35:29 of u_scheduler.u_context.context_entry[d] (41 bits).
- The parked length is the first uncommitted frame's. It is used for that
  frame's commit, is never read again from the length memory (no length
  read is issued for it), and its slot is not released a second time.
- A destination's second frame is released early only together with the
  commit of its first, so that a destination never has more than one
  released length uncommitted. The storage is one length per destination,
  64 x 12 bits.
- An assertion reports a held entry that has been ready to park, its
  destination in none of the walk's stages, for three clk_div4 cycles.
  One entry is parked a cycle and at most two are held, so two cycles is
  the bound. It adds no cell to the netlist.

Bytes, credits and the slot order are unchanged. Which credit carries a
slot changes, as the Interface, section 3.2, allows.

diff -ru a/rtl/scheduler.sv b/rtl/scheduler.sv
--- a/rtl/scheduler.sv	2026-12-23 13:40:15.527970996 +0000
+++ b/rtl/scheduler.sv	2026-12-23 14:21:40.018330684 +0000
@@ -81,7 +81,13 @@
   // Counts are kept only as wide as their comparisons need: a frame's lanes
   // still to send always fit the ring, so lanes are counted modulo 128; word
   // and frame counts are compared with the write side modulo 64 and 8.
+  // A parked length is the first uncommitted frame's, with its slot released
+  // while the destination was outside the walk's stages.
   typedef struct packed {
+    logic               parked;
+    logic               parked_aborted;
+    logic [2:0]         parked_tail;
+    logic [6:0]         parked_lanes;
     logic [SLOT_W-1:0]  slot;
     logic [2:0]         committed;
     logic               aborted;
@@ -102,6 +108,7 @@
   } entry_t;
 
   localparam int CONTEXT_W = $bits(context_t);
+  localparam int PARKED_W  = 12;
 
   function automatic logic [SLOT_W-1:0] first_slot(logic [2:0] committed, logic [SLOT_W-1:0] slot);
     if (SLOT_FROM_COUNT) begin
@@ -242,6 +249,9 @@
 
   context_t                   context_read;
   logic                       writeback_valid;
+  logic                       park_valid;
+  logic [5:0]                 park_dest;
+  logic [PARKED_W-1:0]        park_data;
   logic [VIEWS*6-1:0]         upcoming_dest;
   logic [VIEWS*CONTEXT_W-1:0] upcoming_view;
 
@@ -250,6 +260,7 @@
   scheduler_context #(
     .NUM_DEST (NUM_DEST),
     .WIDTH    (CONTEXT_W),
+    .PARKED_W (PARKED_W),
     .VIEWS    (VIEWS)
   ) u_context (
     .clk         (clk),
@@ -257,6 +268,9 @@
     .write_valid (writeback_valid),
     .write_dest  (cur_dest),
     .write_data  (context_next),
+    .park_valid  (park_valid),
+    .park_dest   (park_dest),
+    .park_data   (park_data),
     .read_dest   (queue_head.dest),
     .read_data   (context_read),
     .view_dest   (upcoming_dest),
@@ -407,13 +421,28 @@
   assign length_after = closed_after.found ? closed_after : length_after_read;
   assign length_next  = closed_next.found ? closed_next : length_next_read;
 
-  assign length_same_read  = find_length(cur_dest, cur_slot, request_valid[LENGTH_LATENCY], request_dest[LENGTH_LATENCY],
+  function automatic length_t parked_length(context_t entry);
+    length_t result;
+    result.found   = 1'b1;
+    result.lanes   = entry.parked_lanes;
+    result.tail    = entry.parked_tail;
+    result.aborted = entry.parked_aborted;
+    return result;
+  endfunction
+
+  length_t length_same_found;
+  length_t length_next_found;
+
+  assign length_same_read  = cur_context.parked ? parked_length(cur_context) : length_same_found;
+  assign length_next_read  = next_context.parked ? parked_length(next_context) : length_next_found;
+
+  assign length_same_found = find_length(cur_dest, cur_slot, request_valid[LENGTH_LATENCY], request_dest[LENGTH_LATENCY],
                                     request_slot[LENGTH_LATENCY], return_lanes, return_tail, lr_data[14], lookahead_valid, lookahead_dest,
                                     lookahead_slot, lookahead_lanes, lookahead_tail, lookahead_aborted);
   assign length_after_read = find_length(cur_dest, cur_slot_after, request_valid[LENGTH_LATENCY], request_dest[LENGTH_LATENCY],
                                     request_slot[LENGTH_LATENCY], return_lanes, return_tail, lr_data[14], lookahead_valid, lookahead_dest,
                                     lookahead_slot, lookahead_lanes, lookahead_tail, lookahead_aborted);
-  assign length_next_read  = find_length(next_dest, next_slot, request_valid[LENGTH_LATENCY], request_dest[LENGTH_LATENCY],
+  assign length_next_found = find_length(next_dest, next_slot, request_valid[LENGTH_LATENCY], request_dest[LENGTH_LATENCY],
                                     request_slot[LENGTH_LATENCY], return_lanes, return_tail, lr_data[14], lookahead_valid, lookahead_dest,
                                     lookahead_slot, lookahead_lanes, lookahead_tail, lookahead_aborted);
 
@@ -635,6 +664,7 @@
   always_comb begin
     context_next = cur_context;
     if (commit) begin
+      context_next.parked    = 1'b0;
       context_next.committed = cur_context.committed + 3'd1;
       context_next.slot      = SLOT_FROM_COUNT ? '0 : cur_slot_after;
       context_next.known     = 1'b1;
@@ -976,6 +1006,7 @@
   logic [2:0]         view_committed   [VIEWS];
   logic [SLOT_W-1:0]  view_stored      [VIEWS];
   logic [2:0]         view_closed      [VIEWS];
+  logic [VIEWS-1:0]   view_parked;
   logic [VIEWS-1:0]   view_ok;
   logic [SLOT_W-1:0]  view_slot        [VIEWS];
 
@@ -1005,6 +1036,7 @@
       view_dest[v]      <= upcoming[v].dest;
       view_committed[v] <= upcoming_context[v].committed;
       view_stored[v]    <= upcoming_context[v].slot;
+      view_parked[v]    <= upcoming_context[v].parked;
       view_closed[v]    <= closed_frames[upcoming[v].dest*4 +: 3];
     end
   end
@@ -1046,23 +1078,12 @@
   // own second frame unless the read is urgent.
   logic second_valid;
   logic second_urgent;
-  logic cur_first_held;
-  logic first_releasing;
-
-  always_comb begin
-    cur_first_held = 1'b0;
-    for (int i = 0; i < LOOKAHEAD; i++) begin
-      if (lookahead_valid[i] && lookahead_held[i] && lookahead_dest[i] == cur_dest && lookahead_slot[i] == cur_slot) begin
-        cur_first_held = 1'b1;
-      end
-    end
-  end
 
   assign second_valid  = cur_serves & frame_closed & (closed_ahead != 3'd1);
   assign second_urgent = ~cur_context.known & cur_length_valid & (left > hit_lanes + 7'd2);
 
   always_comb begin
-    candidate_valid[0] = cur_serves & frame_closed & ~closed_same.found;
+    candidate_valid[0] = cur_serves & frame_closed & ~closed_same.found & ~cur_context.parked;
     candidate_dest[0]  = cur_dest;
     candidate_slot[0]  = cur_slot;
     // A close caught for the current allocation's second frame is kept only
@@ -1073,11 +1094,11 @@
     // A close caught for the next allocation is kept only if that allocation
     // loads in the same cycle, so only then is its length read skipped.
     candidate_valid[2] = next_valid & next_settled & ~(cur_valid & (cur_dest == next_dest)) & (next_ahead != 3'd0)
-                       & ~(closed_next.found & load_current);
+                       & ~(closed_next.found & load_current) & ~next_context.parked;
     candidate_dest[2]  = next_dest;
     candidate_slot[2]  = next_slot;
     for (int v = 0; v < VIEWS; v++) begin
-      candidate_valid[3+v] = view_ok[v] & (view_closed[v] != view_committed[v]);
+      candidate_valid[3+v] = view_ok[v] & (view_closed[v] != view_committed[v]) & ~view_parked[v];
       candidate_dest[3+v]  = view_dest[v];
       candidate_slot[3+v]  = view_slot[v];
     end
@@ -1103,8 +1124,10 @@
     candidate_frame[CANDIDATES-2] = cur_context.committed + 3'd1;
     candidate_frame[CANDIDATES-1] = cur_context.committed + 3'd2;
     candidate_release[0]            = 1'b1;
-    candidate_release[1]            = cur_first_held | first_releasing | commit;
-    candidate_release[CANDIDATES-2] = cur_first_held | first_releasing | commit;
+    // A second frame is released only with the commit of the first, so that
+    // a destination never has more than one released length uncommitted.
+    candidate_release[1]            = commit;
+    candidate_release[CANDIDATES-2] = commit;
     for (int c = 0; c < CANDIDATES; c++) begin
       candidate_free[c] = candidate_valid[c];
       for (int i = 0; i < LOOKAHEAD; i++) begin
@@ -1276,13 +1299,56 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Parking of held lengths
+  // --------------------------------------------------------------------------
+  // A held length whose destination has left the walk's stages moves into
+  // that destination's context, so that a destination removed by a swap
+  // keeps no lookahead entry and no share of the held limit. Its slot is
+  // already released, so the length is never read again from the memory. A
+  // destination in the entry queue, a view, the next or the current stage is
+  // left alone, because its context is being read or has a copy there.
+  logic [LOOKAHEAD-1:0] park_ready;
+  logic [LOOKAHEAD-1:0] park_select;
+
+  always_comb begin
+    logic found;
+    logic staged;
+    found = 1'b0;
+    for (int i = 0; i < LOOKAHEAD; i++) begin
+      staged = (cur_valid && cur_dest == lookahead_dest[i]) || (next_valid && next_dest == lookahead_dest[i]);
+      for (int q = 0; q < QUEUE_ENTRIES; q++) begin
+        staged = staged || (3'(q) < queue_count && queue_entry[q].dest == lookahead_dest[i]);
+      end
+      for (int v = 0; v < VIEWS; v++) begin
+        staged = staged || (view_valid[v] && view_dest[v] == lookahead_dest[i]);
+      end
+      park_ready[i]  = lookahead_valid[i] & lookahead_held[i] & ~staged;
+      park_select[i] = park_ready[i] & ~found;
+      found          = found | park_ready[i];
+    end
+  end
+
+  always_comb begin
+    park_valid = 1'b0;
+    park_dest  = lookahead_dest[0];
+    park_data  = {1'b1, lookahead_aborted[0], lookahead_tail[0], lookahead_lanes[0]};
+    for (int i = LOOKAHEAD - 1; i >= 0; i--) begin
+      if (park_select[i]) begin
+        park_valid = 1'b1;
+        park_dest  = lookahead_dest[i];
+        park_data  = {1'b1, lookahead_aborted[i], lookahead_tail[i], lookahead_lanes[i]};
+      end
+    end
+  end
+
   always_ff @(posedge clk) begin
     for (int i = 0; i < LOOKAHEAD; i++) begin
       if (rst) begin
         lookahead_valid[i] <= 1'b0;
       end else if (return_useful && victim[i]) begin
         lookahead_valid[i] <= 1'b1;
-      end else if (commit && hit_vector[i]) begin
+      end else if ((commit && hit_vector[i]) || park_select[i]) begin
         lookahead_valid[i] <= 1'b0;
       end
     end
@@ -1293,10 +1359,10 @@
   // --------------------------------------------------------------------------
   // A frame's slot is released when its length is read and kept, so the write
   // side may reuse the length entry. A length read ahead is kept in a held
-  // entry until the frame is committed, and it is released only when every
-  // earlier frame of its destination has been, because the write side reuses
-  // the entries in order. Any other frame is released at its commit, which
-  // wins when both fall in one cycle.
+  // entry, or parked, until the frame is committed, and it is released only
+  // when every earlier frame of its destination has been, because the write
+  // side reuses the entries in order. Any other frame is released at its
+  // commit, which wins when both fall in one cycle.
   localparam int HELD_MAX = 2;
 
   logic                 store_found;
@@ -1307,7 +1373,7 @@
   always_comb begin
     store_found       = 1'b0;
     held_count        = 3'd0;
-    release_at_commit = commit;
+    release_at_commit = commit & ~cur_context.parked;
     for (int i = 0; i < LOOKAHEAD; i++) begin
       store_found = store_found | victim[i];
       held_count  = held_count + 3'(lookahead_valid[i] & lookahead_held[i]);
@@ -1319,7 +1385,6 @@
 
   assign release_at_store = return_useful & store_found & request_release[LENGTH_LATENCY]
                           & (held_count < 3'(HELD_MAX)) & ~release_at_commit;
-  assign first_releasing  = release_at_store & (return_dest == cur_dest) & (return_slot == cur_slot);
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < LOOKAHEAD; i++) begin
@@ -1394,6 +1459,10 @@
         else $error("scheduler: map entry queue overflow");
       assert (!(issue && serve && 18'(issue_words) > cur_left))
         else $error("scheduler: descriptor exceeds its allocation");
+      // One held entry is parked a cycle and at most two are held, so an
+      // entry may be outside the walk's stages for two cycles, never three.
+      assert ((park_ready & $past(park_ready) & $past(park_ready, 2)) == '0)
+        else $error("scheduler: held length outside the walk's stages for three cycles, entries %b", park_ready);
     end
   end
 
diff -ru a/rtl/scheduler_context.sv b/rtl/scheduler_context.sv
--- a/rtl/scheduler_context.sv	2026-12-23 13:40:15.528010690 +0000
+++ b/rtl/scheduler_context.sv	2026-12-23 13:40:15.531940210 +0000
@@ -4,15 +4,19 @@
 module scheduler_context #(
   parameter int NUM_DEST = 64,
   parameter int WIDTH    = 38,
+  parameter int PARKED_W = 12,
   parameter int VIEWS    = 2
 ) (
-  input  logic             clk,
-  input  logic             rst,
-  input  logic             write_valid,
-  input  logic [5:0]       write_dest,
-  input  logic [WIDTH-1:0] write_data,
-  input  logic [5:0]       read_dest,
-  output logic [WIDTH-1:0] read_data,
+  input  logic                   clk,
+  input  logic                   rst,
+  input  logic                   write_valid,
+  input  logic [5:0]             write_dest,
+  input  logic [WIDTH-1:0]       write_data,
+  input  logic                   park_valid,
+  input  logic [5:0]             park_dest,
+  input  logic [PARKED_W-1:0]    park_data,
+  input  logic [5:0]             read_dest,
+  output logic [WIDTH-1:0]       read_data,
   input  logic [VIEWS*6-1:0]     view_dest,
   output logic [VIEWS*WIDTH-1:0] view_data
 );
@@ -25,6 +29,8 @@
         context_entry[d] <= '0;
       end else if (write_valid && write_dest == 6'(d)) begin
         context_entry[d] <= write_data;
+      end else if (park_valid && park_dest == 6'(d)) begin
+        context_entry[d][WIDTH-1 -: PARKED_W] <= park_data;
       end
     end
   end
