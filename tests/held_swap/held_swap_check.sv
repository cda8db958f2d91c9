// ----------------------------------------------------------------------------
// held_swap_check.sv  Held lookahead lengths of destinations outside the map
// ----------------------------------------------------------------------------
module held_swap_check #(
  parameter int NUM_DEST  = 64,
  parameter int LOOKAHEAD = 6,
  parameter int SLOTS     = 4,
  parameter int QUEUE     = 4,
  parameter int VIEWS     = 2,
  parameter int BOUND     = 2,
  parameter int SWAPS     = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   clk_div2,
  input  int                     core_cycle,
  input  logic                   active_page,
  input  logic [NUM_DEST-1:0]    present,
  input  logic [LOOKAHEAD-1:0]   entry_valid,
  input  logic [LOOKAHEAD-1:0]   entry_held,
  input  logic [6*LOOKAHEAD-1:0] entry_dest,
  input  logic [2*LOOKAHEAD-1:0] entry_slot,
  input  logic [7*LOOKAHEAD-1:0] entry_lanes,
  input  logic [3*LOOKAHEAD-1:0] entry_tail,
  input  logic [LOOKAHEAD-1:0]   entry_aborted,
  input  logic [2:0]             held_count,
  input  logic                   release_at_store,
  input  logic [5:0]             return_dest,
  input  logic                   length_write,
  input  logic [7:0]             length_slot,
  input  logic                   frame_open,
  input  logic                   start_pending,
  input  logic                   walk_cut,
  input  logic                   cur_valid,
  input  logic [5:0]             cur_dest,
  input  logic                   next_valid,
  input  logic [5:0]             next_dest,
  input  logic [2:0]             queue_count,
  input  logic [6*QUEUE-1:0]     queue_dest,
  input  logic [VIEWS-1:0]       view_valid,
  input  logic [6*VIEWS-1:0]     view_dest,
  input  logic [NUM_DEST-1:0]    parked,
  input  logic [11*NUM_DEST-1:0] parked_length,
  input  logic [2*NUM_DEST-1:0]  parked_slot,
  output logic [NUM_DEST-1:0]    held_dests,
  output logic [NUM_DEST-1:0]    released_dests
);

  // ==========================================================================
  // Live view
  // ==========================================================================
  logic [NUM_DEST-1:0] held_absent_dests;
  int                  held_absent;

  always_comb begin
    held_dests        = '0;
    held_absent_dests = '0;
    held_absent       = 0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (entry_valid[i] && entry_held[i]) begin
        held_dests[entry_dest[6*i +: 6]] = 1'b1;
        if (!present[entry_dest[6*i +: 6]]) begin
          held_absent_dests[entry_dest[6*i +: 6]] = 1'b1;
          held_absent++;
        end
      end
    end
`ifdef HELD_SWAP_PARKED
    released_dests = held_dests | parked;
`else
    released_dests = held_dests;
`endif
  end

  // ==========================================================================
  // Swap records
  // ==========================================================================
  // Offsets count clk_div4 cycles from the first edge that sees the new page.
  int                  swaps;
  int                  div4_cycle;
  logic                page_seen;
  logic                last_page;
  logic [NUM_DEST-1:0] last_present;

  int                  swap_core           [SWAPS];
  int                  swap_div4           [SWAPS];
  logic [NUM_DEST-1:0] swap_removed        [SWAPS];
  logic [NUM_DEST-1:0] swap_held_dests     [SWAPS];
  int                  swap_held           [SWAPS];
  int                  swap_held_removed   [SWAPS];
  int                  swap_parked_removed [SWAPS];
  int                  swap_last_held      [SWAPS];
  int                  swap_late_max       [SWAPS];
  logic [NUM_DEST-1:0] swap_late_dests     [SWAPS];
  int                  swap_early_other    [SWAPS];
  int                  swap_early_absent   [SWAPS];
  int                  swap_window         [SWAPS];
  int                  swap_parked_late    [SWAPS];
  logic [NUM_DEST-1:0] swap_parked_dests   [SWAPS];
  int                  swap_end_div4       [SWAPS];
  int                  swap_end_wait       [SWAPS];
  bit                  swap_cut            [SWAPS];
  int                  swap_cut_entries    [SWAPS];
  logic [5:0]          swap_cut_dest       [SWAPS][LOOKAHEAD];
  int                  swap_cut_index      [SWAPS][LOOKAHEAD];
  int                  swap_cut_stage      [SWAPS][LOOKAHEAD];
  int                  swap_cut_position   [SWAPS][LOOKAHEAD];
  int                  swaps_lost;
  int                  early_total;
  int                  held_full_cycles;

  // Held lengths of the last cycle by destination and slot, to compare with
  // a length when it is parked
  logic [10:0]         held_seen       [NUM_DEST][SLOTS];
  logic [SLOTS-1:0]    held_seen_valid [NUM_DEST];
  logic [NUM_DEST-1:0] parked_last;
  logic [NUM_DEST-1:0] staged;
  logic [NUM_DEST-1:0] staged_last;
  int                  parks_staged;
  logic [NUM_DEST-1:0] parks_staged_dests;

  // Held entries outside the walk's stages, by lookahead entry, and the
  // queue positions that a parking decision turned on: a held destination
  // whose only stage is position q, or one outside every stage while q
  // holds the destination that differs from it in bit 2 alone
  int                  outside_run     [LOOKAHEAD];
  int                  outside_seen    [LOOKAHEAD];
  int                  outside_late    [LOOKAHEAD];
  int                  queue_only      [QUEUE];
  int                  queue_neighbour [QUEUE];
  int                  parks;
  int                  parks_wrong;
  logic [NUM_DEST-1:0] parks_wrong_dests;

  localparam int NEVER = -1000;

  // Walk stages of the held entries in the cycle in which a frame start
  // drops the current allocation from its walk, the cycle before the old
  // page leaves the stages: the closing piece's cycle where the restart
  // waits for it, the cut itself where the cut restarts the walk at once
  localparam int STAGE_NONE    = 0;
  localparam int STAGE_QUEUE   = 1;
  localparam int STAGE_VIEW    = 2;
  localparam int STAGE_NEXT    = 3;
  localparam int STAGE_CURRENT = 4;

  int                  cut_div4;
  int                  cut_entries;
  logic [5:0]          cut_dest     [LOOKAHEAD];
  int                  cut_index    [LOOKAHEAD];
  int                  cut_stage    [LOOKAHEAD];
  int                  cut_position [LOOKAHEAD];

  // Per destination, from the swap that removed it with a held entry
  logic                held_at_removal [NUM_DEST];
  int                  held_entry      [NUM_DEST];
  logic [1:0]          held_slot       [NUM_DEST];
  logic [10:0]         held_length     [NUM_DEST];
  int                  removed_swap    [NUM_DEST];
  int                  closes_out      [NUM_DEST];
  int                  rewrites_out    [NUM_DEST];
  int                  returned_core   [NUM_DEST];

  initial begin
    swaps             = 0;
    swaps_lost        = 0;
    div4_cycle        = 0;
    page_seen         = 1'b0;
    early_total       = 0;
    held_full_cycles  = 0;
    parked_last       = '0;
    parks              = 0;
    parks_wrong        = 0;
    parks_wrong_dests  = '0;
    parks_staged       = 0;
    parks_staged_dests = '0;
    staged_last        = '0;
    cut_div4           = -1;
    cut_entries        = 0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      outside_run[i]  = 0;
      outside_seen[i] = 0;
      outside_late[i] = 0;
    end
    for (int q = 0; q < QUEUE; q++) begin
      queue_only[q]      = 0;
      queue_neighbour[q] = 0;
    end
    for (int d = 0; d < NUM_DEST; d++) begin
      held_seen_valid[d] = '0;
      held_at_removal[d] = 1'b0;
      held_entry[d]      = -1;
      removed_swap[d]    = -1;
      closes_out[d]      = 0;
      rewrites_out[d]    = 0;
      returned_core[d]   = -1;
    end
  end

  function automatic logic [10:0] entry_length(int i);
    return {entry_aborted[i], entry_tail[3*i +: 3], entry_lanes[7*i +: 7]};
  endfunction

  // Stage of a held entry's destination, the last of the walk's stages
  // taken where it is in several
  task automatic stage_of(input logic [5:0] dest, output int stage, output int position);
    stage    = STAGE_NONE;
    position = -1;
    for (int q = QUEUE - 1; q >= 0; q--) begin
      if (3'(q) < queue_count && queue_dest[6*q +: 6] == dest) begin
        stage    = STAGE_QUEUE;
        position = q;
      end
    end
    for (int v = 0; v < VIEWS; v++)
      if (view_valid[v] && view_dest[6*v +: 6] == dest)
        stage = STAGE_VIEW;
    if (next_valid && next_dest == dest)
      stage = STAGE_NEXT;
    if (cur_valid && cur_dest == dest)
      stage = STAGE_CURRENT;
  endtask

  task automatic take_cut();
    cut_div4    = div4_cycle;
    cut_entries = 0;
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (entry_valid[i] && entry_held[i]) begin
        cut_dest[cut_entries]  = entry_dest[6*i +: 6];
        cut_index[cut_entries] = i;
        stage_of(entry_dest[6*i +: 6], cut_stage[cut_entries], cut_position[cut_entries]);
        cut_entries++;
      end
    end
  endtask

  task automatic attach_cut(int s);
    swap_cut[s]         = 1'b1;
    swap_end_div4[s]    = cut_div4 + 1;
    swap_end_wait[s]    = cut_div4 + 1 - swap_div4[s];
    swap_cut_entries[s] = cut_entries;
    for (int e = 0; e < cut_entries; e++) begin
      swap_cut_dest[s][e]     = cut_dest[e];
      swap_cut_index[s][e]    = cut_index[e];
      swap_cut_stage[s][e]    = cut_stage[e];
      swap_cut_position[s][e] = cut_position[e];
    end
  endtask

  function automatic string stage_name(int stage, int position);
    case (stage)
      STAGE_CURRENT: return "current";
      STAGE_NEXT:    return "next";
      STAGE_VIEW:    return $sformatf("view (queue position %0d)", position);
      STAGE_QUEUE:   return $sformatf("queue position %0d", position);
      default:       return "none";
    endcase
  endfunction

  function automatic string stage_word(int stage);
    case (stage)
      STAGE_CURRENT: return "current";
      STAGE_NEXT:    return "next";
      STAGE_VIEW:    return "view";
      STAGE_QUEUE:   return "queue";
      default:       return "none";
    endcase
  endfunction

  task automatic open_swap();
    int s;
    s                      = swaps;
    swap_core[s]           = core_cycle;
    swap_div4[s]           = div4_cycle;
    swap_removed[s]        = last_present & ~present;
    swap_held_dests[s]     = held_absent_dests;
    swap_held[s]           = held_absent;
    swap_held_removed[s]   = 0;
    swap_parked_removed[s] = 0;
    swap_last_held[s]      = NEVER;
    swap_late_max[s]       = 0;
    swap_late_dests[s]     = '0;
    swap_early_other[s]    = 0;
    swap_early_absent[s]   = 0;
    swap_window[s]         = 0;
    swap_parked_late[s]    = 0;
    swap_parked_dests[s]   = '0;
    swap_cut[s]            = 1'b0;
    swap_cut_entries[s]    = 0;
    swap_end_wait[s]       = 0;
    swap_end_div4[s]       = div4_cycle;

    // The bound counts from the first cycle of the new page in which the
    // old page's walk has ended. A walk cut by this frame start ends with
    // the closing piece, which waits for room in the descriptor queue.
    if (cut_div4 == div4_cycle - 1)
      attach_cut(s);
    else if (start_pending && !frame_open)
      swap_end_div4[s] = -1;

    for (int d = 0; d < NUM_DEST; d++) begin
      if (swap_removed[s][d]) begin
        held_at_removal[d] = 1'b0;
        held_entry[d]      = -1;
        removed_swap[d]    = s;
        closes_out[d]      = 0;
        rewrites_out[d]    = 0;
        returned_core[d]   = -1;
      end else if (!last_present[d] && present[d] && removed_swap[d] >= 0) begin
        returned_core[d] = core_cycle;
      end
    end
    for (int i = 0; i < LOOKAHEAD; i++) begin
      if (entry_valid[i] && entry_held[i] && swap_removed[s][entry_dest[6*i +: 6]]) begin
        swap_held_removed[s]++;
        held_at_removal[entry_dest[6*i +: 6]] = 1'b1;
        held_entry[entry_dest[6*i +: 6]]      = i;
        held_slot[entry_dest[6*i +: 6]]       = entry_slot[2*i +: 2];
        held_length[entry_dest[6*i +: 6]]     = entry_length(i);
      end
    end
`ifdef HELD_SWAP_PARKED
    // A length parked before the swap counts as held at the removal.
    for (int d = 0; d < NUM_DEST; d++) begin
      if (swap_removed[s][d] && parked[d] && !held_at_removal[d]) begin
        swap_parked_removed[s]++;
        held_at_removal[d] = 1'b1;
        held_slot[d]       = parked_slot[2*d +: 2];
        held_length[d]     = parked_length[11*d +: 11];
      end
    end
`endif
    swaps++;
  endtask

  // ==========================================================================
  // Sampling on clk_div4
  // ==========================================================================
  // Samples at the falling edges. The clocks reach this module through
  // hierarchical references, and at the rising edge a simulator may already
  // show the new register values. The scheduler's inputs hold for the whole
  // clk_div4 cycle, so the falling edge sees what the next rising edge acts on.
  always @(negedge clk) begin
    if (rst) begin
      page_seen    = 1'b0;
      last_present = '0;
    end else begin
      div4_cycle++;
      if (page_seen && active_page != last_page) begin
        if (swaps < SWAPS)
          open_swap();
        else
          swaps_lost++;
      end
      page_seen    = 1'b1;
      last_page    = active_page;
      last_present = present;

      if (held_count == 3'd2)
        held_full_cycles++;
      if (release_at_store)
        early_total++;
`ifdef HELD_SWAP_PARKED
      // A length that becomes parked must equal its held entry of the last
      // cycle, found by the slot of the first uncommitted frame.
      for (int d = 0; d < NUM_DEST; d++) begin
        if (parked[d] && !parked_last[d]) begin
          parks++;
          if (staged_last[d]) begin
            parks_staged++;
            parks_staged_dests[d] = 1'b1;
          end
          if (!held_seen_valid[d][parked_slot[2*d +: 2]] ||
              held_seen[d][parked_slot[2*d +: 2]] != parked_length[11*d +: 11]) begin
            parks_wrong++;
            parks_wrong_dests[d] = 1'b1;
          end
        end
      end
      parked_last = parked;
`endif
      staged = '0;
      if (cur_valid)
        staged[cur_dest] = 1'b1;
      if (next_valid)
        staged[next_dest] = 1'b1;
      for (int q = 0; q < QUEUE; q++)
        if (3'(q) < queue_count)
          staged[queue_dest[6*q +: 6]] = 1'b1;
      for (int v = 0; v < VIEWS; v++)
        if (view_valid[v])
          staged[view_dest[6*v +: 6]] = 1'b1;
      staged_last = staged;

      for (int i = 0; i < LOOKAHEAD; i++) begin
        logic [5:0] dest;
        dest = entry_dest[6*i +: 6];
        if (entry_valid[i] && entry_held[i] && !staged[dest]) begin
          if (outside_run[i] == 0)
            outside_seen[i]++;
          outside_run[i]++;
          if (outside_run[i] == BOUND + 1)
            outside_late[i]++;
          for (int q = 0; q < QUEUE; q++)
            if (3'(q) < queue_count && dest[2] && queue_dest[6*q +: 6] == (dest & 6'b111011))
              queue_neighbour[q]++;
        end else begin
          outside_run[i] = 0;
        end
        if (entry_valid[i] && entry_held[i] && !dest[2] && !(cur_valid && cur_dest == dest) &&
            !(next_valid && next_dest == dest)) begin
          int count;
          int position;
          count    = 0;
          position = -1;
          // a view is a stage besides its queue position
          for (int v = 0; v < VIEWS; v++)
            if (view_valid[v] && view_dest[6*v +: 6] == dest)
              count += 2;
          for (int q = 0; q < QUEUE; q++) begin
            if (3'(q) < queue_count && queue_dest[6*q +: 6] == dest) begin
              count++;
              position = q;
            end
          end
          if (count == 1)
            queue_only[position]++;
        end
      end
      for (int d = 0; d < NUM_DEST; d++)
        held_seen_valid[d] = '0;
      for (int i = 0; i < LOOKAHEAD; i++) begin
        if (entry_valid[i] && entry_held[i]) begin
          held_seen[entry_dest[6*i +: 6]][entry_slot[2*i +: 2]]       = entry_length(i);
          held_seen_valid[entry_dest[6*i +: 6]][entry_slot[2*i +: 2]] = 1'b1;
        end
      end
      if (walk_cut) begin
        take_cut();
        if (swaps > 0 && swap_end_div4[swaps-1] < 0)
          attach_cut(swaps - 1);
      end

      // Offsets count from the end of the old page's walk, the first cycle
      // of the bound, and are negative before it.
      if (swaps > 0) begin
        int s;
        int offset;
        s              = swaps - 1;
        offset         = (swap_end_div4[s] < 0) ? -1 : (div4_cycle - swap_end_div4[s]);
        swap_window[s] = div4_cycle - swap_div4[s] + 1;
        // A destination of the next page that is preloaded for its frame
        // start is in a stage, so it may hold a length.
        if ((held_absent_dests & ~staged) != '0) begin
          swap_last_held[s] = offset;
          if (offset >= BOUND) begin
            swap_late_dests[s] |= held_absent_dests & ~staged;
            if ($countones(held_absent_dests & ~staged) > swap_late_max[s])
              swap_late_max[s] = $countones(held_absent_dests & ~staged);
          end
        end
        if (release_at_store) begin
          if (present[return_dest])
            swap_early_other[s]++;
          else
            swap_early_absent[s]++;
        end
`ifdef HELD_SWAP_PARKED
        // Each length held at the removal must be parked, unchanged, from
        // the end of the bound on and for as long as its destination is out.
        if (offset >= BOUND) begin
          for (int d = 0; d < NUM_DEST; d++) begin
            if (held_at_removal[d] && removed_swap[d] >= 0 && !present[d]) begin
              if (parked[d] && parked_length[11*d +: 11] == held_length[d])
                swap_parked_dests[s][d] = 1'b1;
              else
                swap_parked_late[s]++;
            end
          end
        end
`endif
      end
    end
  end

  // Length entries written while their destination is out of the map
  always @(negedge clk_div2) begin
    if (!rst && length_write) begin
      int d;
      d = length_slot / SLOTS;
      if (removed_swap[d] >= 0 && !present[d]) begin
        closes_out[d]++;
        if (held_at_removal[d] && (length_slot % SLOTS) == held_slot[d])
          rewrites_out[d]++;
      end
    end
  end

  // ==========================================================================
  // Report
  // ==========================================================================
  function automatic string dest_list(logic [NUM_DEST-1:0] dests);
    string text;
    int    count;
    int    seen;
    count = 0;
    for (int d = 0; d < NUM_DEST; d++)
      count += dests[d];
    text = "";
    seen = 0;
    for (int d = 0; d < NUM_DEST; d++) begin
      if (dests[d]) begin
        seen++;
        if (seen > 1)
          text = {text, (seen == count) ? " and " : ", "};
        text = {text, $sformatf("%0d", d)};
      end
    end
    return (count == 0) ? "none" : text;
  endfunction

  // need_rewrite asks for a removed destination whose held frame's length
  // entry was written again while it was out, and which then returned.
  // need_removals is the number of swaps that must remove a destination
  // with a released length.
  // need_held is the number of held lengths that one swap must remove.
  // need_stage names the stage that a removed destination's held entry
  // must be in when the walk is cut at its swap, or is empty.
  // need_entry names a lookahead entry that a removed destination's held
  // length must be in at the cut, need_outside one whose held length must
  // leave the stages, and need_only and need_neighbour a queue position that
  // must have decided a parking as counted above. Each is -1 when unused.
  task automatic report(input bit need_rewrite, input int need_removals, input int need_held,
                        input string need_stage, input int need_entry, input int need_outside,
                        input int need_only, input int need_neighbour, output bit pass);
    string headline;
    string stages;
    string seen_text;
    string late_text;
    string entries_text;
    string only_text;
    string neighbour_text;
    string only_list;
    string neighbour_list;
    bit    reached;
    bit    rewritten;
    bit    stage_seen;
    bit    entry_seen;
    int    removals;
    int    latest;
    int    fewest;
    pass       = 1'b1;
    stages     = "";
    stage_seen = 1'b0;
    entry_seen = 1'b0;
    reached    = 1'b0;
    rewritten  = 1'b0;
    headline   = "";
    removals   = 0;
    latest     = NEVER;
    fewest     = -1;

    $display("held_swap: %0d early releases in the run, 2 held lookahead entries in %0d of %0d clk_div4 cycles",
             early_total, held_full_cycles, div4_cycle);
    for (int s = 0; s < swaps; s++) begin
      $display("held_swap: swap %0d at core cycle %0d removes %s; held entries of absent destinations at the swap %0d (%s), of removed ones %0d; removed ones with a parked length %0d",
               s, swap_core[s], dest_list(swap_removed[s]), swap_held[s], dest_list(swap_held_dests[s]),
               swap_held_removed[s], swap_parked_removed[s]);
      $display("held_swap: swap %0d window %0d clk_div4 cycles, walk ended %0d cycles into the new page%s: last held entry of an absent destination at %0d, from %0d on up to %0d (%s); early releases of other destinations %0d, of absent ones %0d",
               s, swap_window[s], swap_end_wait[s], swap_cut[s] ? " by a cut" : "", swap_last_held[s], BOUND,
               swap_late_max[s], dest_list(swap_late_dests[s]), swap_early_other[s], swap_early_absent[s]);
      for (int e = 0; e < swap_cut_entries[s]; e++) begin
        $display("held_swap: swap %0d cut: held lookahead entry %0d of destination %0d%s in stage %s",
                 s, swap_cut_index[s][e], swap_cut_dest[s][e], swap_removed[s][swap_cut_dest[s][e]] ? ", removed," : "",
                 stage_name(swap_cut_stage[s][e], swap_cut_position[s][e]));
        if (swap_removed[s][swap_cut_dest[s][e]]) begin
          stages = {stages, (stages == "") ? "" : " ", stage_word(swap_cut_stage[s][e]),
                    $sformatf("/entry%0d", swap_cut_index[s][e]),
                    (swap_cut_position[s][e] >= 0) ? $sformatf("/position%0d", swap_cut_position[s][e]) : ""};
          if (stage_word(swap_cut_stage[s][e]) == need_stage)
            stage_seen = 1'b1;
          if (swap_cut_index[s][e] == need_entry)
            entry_seen = 1'b1;
        end
      end
`ifdef HELD_SWAP_PARKED
      $display("held_swap: swap %0d parked lengths matching the held ones: %s; cycles with a held length not parked %0d",
               s, dest_list(swap_parked_dests[s]), swap_parked_late[s]);
`endif
      if (swap_held_removed[s] + swap_parked_removed[s] >= need_held)
        reached = 1'b1;
      if (swap_last_held[s] > latest)
        latest = swap_last_held[s];
      if (swap_held_removed[s] + swap_parked_removed[s] > 0) begin
        removals++;
        if (fewest < 0 || swap_early_other[s] < fewest)
          fewest = swap_early_other[s];
      end

      if (swap_late_max[s] > 0) begin
        pass = 1'b0;
        if (headline == "")
          headline = $sformatf("%0d held lookahead entries of absent destinations %s for %0d clk_div4 cycles after the walk's end, bound %0d, at the swap at core cycle %0d; %0d early releases of other destinations",
                               swap_late_max[s], dest_list(swap_late_dests[s]), swap_last_held[s] + 1, BOUND, swap_core[s],
                               swap_early_other[s]);
      end else if (swap_held_removed[s] + swap_parked_removed[s] > 0 && swap_early_other[s] == 0) begin
        pass = 1'b0;
        if (headline == "")
          headline = $sformatf("no early release of other destinations in %0d clk_div4 cycles after the swap at core cycle %0d",
                               swap_window[s], swap_core[s]);
      end
`ifdef HELD_SWAP_PARKED
      if (swap_parked_late[s] > 0) begin
        pass = 1'b0;
        if (headline == "")
          headline = $sformatf("held lengths of %s not parked in %0d clk_div4 cycles after the swap at core cycle %0d",
                               dest_list(swap_held_dests[s]), swap_parked_late[s], swap_core[s]);
      end
`endif
    end

    foreach (outside_late[index]) begin
      if (outside_late[index] > 0) begin
        pass = 1'b0;
        if (headline == "")
          headline = $sformatf("held length in lookahead entry %0d outside the walk's stages for more than %0d clk_div4 cycles, %0d times",
                               index, BOUND, outside_late[index]);
      end
    end

    for (int d = 0; d < NUM_DEST; d++) begin
      if (held_at_removal[d]) begin
        $display("held_swap: destination %0d removed by swap %0d with a released length (slot %0d, %s), %0d frames closed while out, held entry rewritten %0d times, %s",
                 d, removed_swap[d], held_slot[d],
                 (held_entry[d] >= 0) ? $sformatf("lookahead entry %0d", held_entry[d]) : "parked before the swap",
                 closes_out[d], rewrites_out[d],
                 (returned_core[d] >= 0) ? $sformatf("returned at core cycle %0d", returned_core[d]) : "not returned");
        if (rewrites_out[d] > 0 && returned_core[d] >= 0)
          rewritten = 1'b1;
      end
    end

`ifdef HELD_SWAP_PARKED
    $display("held_swap: %0d lengths parked, %0d of them unlike their held entries (%s)",
             parks, parks_wrong, dest_list(parks_wrong_dests));
    $display("held_swap: %0d lengths parked while their destination was in a walk stage (%s)",
             parks_staged, dest_list(parks_staged_dests));
    if (parks_wrong > 0) begin
      pass = 1'b0;
      headline = $sformatf("%0d parked lengths unlike their held entries, destinations %s", parks_wrong,
                           dest_list(parks_wrong_dests));
    end else if (parks_staged > 0) begin
      pass = 1'b0;
      headline = $sformatf("%0d lengths parked while their destination was in a walk stage, destinations %s",
                           parks_staged, dest_list(parks_staged_dests));
    end
`endif

    $display("held_swap: cut stages: %s", (stages == "") ? "none" : stages);
    seen_text       = "";
    late_text       = "";
    entries_text    = "";
    only_text       = "";
    neighbour_text  = "";
    only_list       = "";
    neighbour_list  = "";
    for (int i = 0; i < LOOKAHEAD; i++) begin
      seen_text = {seen_text, (i == 0) ? "" : " ", $sformatf("%0d", outside_seen[i])};
      late_text = {late_text, (i == 0) ? "" : " ", $sformatf("%0d", outside_late[i])};
      if (outside_seen[i] > 0)
        entries_text = {entries_text, (entries_text == "") ? "" : ",", $sformatf("%0d", i)};
    end
    for (int q = 0; q < QUEUE; q++) begin
      only_text      = {only_text, (q == 0) ? "" : " ", $sformatf("%0d", queue_only[q])};
      neighbour_text = {neighbour_text, (q == 0) ? "" : " ", $sformatf("%0d", queue_neighbour[q])};
      if (queue_only[q] > 0)
        only_list = {only_list, (only_list == "") ? "" : ",", $sformatf("%0d", q)};
      if (queue_neighbour[q] > 0)
        neighbour_list = {neighbour_list, (neighbour_list == "") ? "" : ",", $sformatf("%0d", q)};
    end
    $display("held_swap: held entries outside the walk's stages, by lookahead entry 0 to %0d: %s; outside for more than %0d cycles: %s",
             LOOKAHEAD - 1, seen_text, BOUND, late_text);
    $display("held_swap: cycles with queue position 0 to %0d as the only stage of a held destination: %s; holding the bit-2 neighbour of a held destination outside the stages: %s",
             QUEUE - 1, only_text, neighbour_text);
    $display("held_swap: positions: entries %s, only %s, neighbour %s", (entries_text == "") ? "-" : entries_text,
             (only_list == "") ? "-" : only_list, (neighbour_list == "") ? "-" : neighbour_list);

    // A scenario that never built the state checks nothing, so it fails.
    if (swaps_lost > 0) begin
      pass = 1'b0;
      headline = $sformatf("%0d swaps beyond the %0d that the checker records", swaps_lost, SWAPS);
    end else if (!reached) begin
      pass = 1'b0;
      headline = $sformatf("no swap removed %0d destinations with held lengths, the state was not reached", need_held);
    end else if (need_entry >= 0 && !entry_seen) begin
      pass = 1'b0;
      headline = $sformatf("no removed destination held a length in lookahead entry %0d at a cut (%s)", need_entry,
                           (stages == "") ? "none" : stages);
    end else if (need_outside >= 0 && outside_seen[need_outside] == 0) begin
      pass = 1'b0;
      headline = $sformatf("no held length in lookahead entry %0d left the walk's stages", need_outside);
    end else if (need_only >= 0 && queue_only[need_only] == 0) begin
      pass = 1'b0;
      headline = $sformatf("queue position %0d was never the only stage of a held destination", need_only);
    end else if (need_neighbour >= 0 && queue_neighbour[need_neighbour] == 0) begin
      pass = 1'b0;
      headline = $sformatf("queue position %0d never held the bit-2 neighbour of a held destination outside the stages",
                           need_neighbour);
    end else if (need_stage != "" && !stage_seen) begin
      pass = 1'b0;
      headline = $sformatf("no removed destination held a length in stage %s at a cut (%s)", need_stage,
                           (stages == "") ? "none" : stages);
    end else if (need_rewrite && !rewritten) begin
      pass = 1'b0;
      headline = "no removed destination had its held frame's length entry written again and then returned";
    end else if (removals < need_removals && pass) begin
      pass = 1'b0;
      headline = $sformatf("%0d swaps removed destinations with released lengths, %0d expected", removals, need_removals);
    end

    if (pass)
      $display("HELD SWAP PASS: %0d of %0d swaps removed destinations with released lengths; held lookahead entries of absent destinations %s; at least %0d early releases of other destinations after each",
               removals, swaps, (latest == NEVER) ? "never seen" : (latest < 0) ? "parked before the walk's end"
               : $sformatf("gone %0d clk_div4 cycles after the walk's end", latest + 1),
               fewest);
    else
      $display("HELD SWAP FAIL: %s", headline);
  endtask

endmodule
