// ----------------------------------------------------------------------------
// held_swap_check.sv  Held lookahead lengths of destinations outside the map
// ----------------------------------------------------------------------------
module held_swap_check #(
  parameter int NUM_DEST  = 64,
  parameter int LOOKAHEAD = 6,
  parameter int SLOTS     = 4,
  parameter int SETTLE    = 8,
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
  int                  swaps_lost;
  int                  early_total;
  int                  held_full_cycles;

  // Held lengths of the last cycle by destination and slot, to compare with
  // a length when it is parked
  logic [10:0]         held_seen       [NUM_DEST][SLOTS];
  logic [SLOTS-1:0]    held_seen_valid [NUM_DEST];
  logic [NUM_DEST-1:0] parked_last;
  int                  parks;
  int                  parks_wrong;
  logic [NUM_DEST-1:0] parks_wrong_dests;

  // Per destination, from the swap that removed it with a held entry
  logic                held_at_removal [NUM_DEST];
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
    parks             = 0;
    parks_wrong       = 0;
    parks_wrong_dests = '0;
    for (int d = 0; d < NUM_DEST; d++) begin
      held_seen_valid[d] = '0;
      held_at_removal[d] = 1'b0;
      removed_swap[d]    = -1;
      closes_out[d]      = 0;
      rewrites_out[d]    = 0;
      returned_core[d]   = -1;
    end
  end

  function automatic logic [10:0] entry_length(int i);
    return {entry_aborted[i], entry_tail[3*i +: 3], entry_lanes[7*i +: 7]};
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
    swap_last_held[s]      = -1;
    swap_late_max[s]       = 0;
    swap_late_dests[s]     = '0;
    swap_early_other[s]    = 0;
    swap_early_absent[s]   = 0;
    swap_window[s]         = 0;
    swap_parked_late[s]    = 0;
    swap_parked_dests[s]   = '0;
    for (int d = 0; d < NUM_DEST; d++) begin
      if (swap_removed[s][d]) begin
        held_at_removal[d] = 1'b0;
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
          if (!held_seen_valid[d][parked_slot[2*d +: 2]] ||
              held_seen[d][parked_slot[2*d +: 2]] != parked_length[11*d +: 11]) begin
            parks_wrong++;
            parks_wrong_dests[d] = 1'b1;
          end
        end
      end
      parked_last = parked;
`endif
      for (int d = 0; d < NUM_DEST; d++)
        held_seen_valid[d] = '0;
      for (int i = 0; i < LOOKAHEAD; i++) begin
        if (entry_valid[i] && entry_held[i]) begin
          held_seen[entry_dest[6*i +: 6]][entry_slot[2*i +: 2]]       = entry_length(i);
          held_seen_valid[entry_dest[6*i +: 6]][entry_slot[2*i +: 2]] = 1'b1;
        end
      end
      if (swaps > 0) begin
        int s;
        int offset;
        s              = swaps - 1;
        offset         = div4_cycle - swap_div4[s];
        swap_window[s] = offset + 1;
        if (held_absent > 0) begin
          swap_last_held[s] = offset;
          if (offset > SETTLE) begin
            swap_late_dests[s] |= held_absent_dests;
            if (held_absent > swap_late_max[s])
              swap_late_max[s] = held_absent;
          end
        end
        if (release_at_store) begin
          if (present[return_dest])
            swap_early_other[s]++;
          else
            swap_early_absent[s]++;
        end
`ifdef HELD_SWAP_PARKED
        // Each length held at the removal must be parked, unchanged, once
        // the settle time has passed and for as long as its destination is out.
        if (offset >= SETTLE) begin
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
  task automatic report(input bit need_rewrite, input int need_removals, output bit pass);
    string headline;
    bit    reached;
    bit    rewritten;
    int    removals;
    int    latest;
    int    fewest;
    pass      = 1'b1;
    reached   = 1'b0;
    rewritten = 1'b0;
    headline  = "";
    removals  = 0;
    latest    = -1;
    fewest    = -1;

    $display("held_swap: %0d early releases in the run, 2 held lookahead entries in %0d of %0d clk_div4 cycles",
             early_total, held_full_cycles, div4_cycle);
    for (int s = 0; s < swaps; s++) begin
      $display("held_swap: swap %0d at core cycle %0d removes %s; held entries of absent destinations at the swap %0d (%s), of removed ones %0d; removed ones with a parked length %0d",
               s, swap_core[s], dest_list(swap_removed[s]), swap_held[s], dest_list(swap_held_dests[s]),
               swap_held_removed[s], swap_parked_removed[s]);
      $display("held_swap: swap %0d window %0d clk_div4 cycles: last held entry of an absent destination at %0d, after %0d cycles up to %0d (%s); early releases of other destinations %0d, of absent ones %0d",
               s, swap_window[s], swap_last_held[s], SETTLE, swap_late_max[s], dest_list(swap_late_dests[s]),
               swap_early_other[s], swap_early_absent[s]);
`ifdef HELD_SWAP_PARKED
      $display("held_swap: swap %0d parked lengths matching the held ones: %s; cycles with a held length not parked %0d",
               s, dest_list(swap_parked_dests[s]), swap_parked_late[s]);
`endif
      if (swap_held_removed[s] + swap_parked_removed[s] >= 2)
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
          headline = $sformatf("%0d held lookahead entries of absent destinations %s for %0d clk_div4 cycles after the swap at core cycle %0d; %0d early releases of other destinations",
                               swap_late_max[s], dest_list(swap_late_dests[s]), swap_last_held[s] + 1, swap_core[s],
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

    for (int d = 0; d < NUM_DEST; d++) begin
      if (held_at_removal[d]) begin
        $display("held_swap: destination %0d removed by swap %0d with a released length (slot %0d), %0d frames closed while out, held entry rewritten %0d times, %s",
                 d, removed_swap[d], held_slot[d], closes_out[d], rewrites_out[d],
                 (returned_core[d] >= 0) ? $sformatf("returned at core cycle %0d", returned_core[d]) : "not returned");
        if (rewrites_out[d] > 0 && returned_core[d] >= 0)
          rewritten = 1'b1;
      end
    end

`ifdef HELD_SWAP_PARKED
    $display("held_swap: %0d lengths parked, %0d of them unlike their held entries (%s)",
             parks, parks_wrong, dest_list(parks_wrong_dests));
    if (parks_wrong > 0) begin
      pass = 1'b0;
      headline = $sformatf("%0d parked lengths unlike their held entries, destinations %s", parks_wrong,
                           dest_list(parks_wrong_dests));
    end
`endif

    // A scenario that never built the state checks nothing, so it fails.
    if (swaps_lost > 0) begin
      pass = 1'b0;
      headline = $sformatf("%0d swaps beyond the %0d that the checker records", swaps_lost, SWAPS);
    end else if (!reached) begin
      pass = 1'b0;
      headline = "no swap removed two destinations with held lengths, the state was not reached";
    end else if (need_rewrite && !rewritten) begin
      pass = 1'b0;
      headline = "no removed destination had its held frame's length entry written again and then returned";
    end else if (removals < need_removals && pass) begin
      pass = 1'b0;
      headline = $sformatf("%0d swaps removed destinations with released lengths, %0d expected", removals, need_removals);
    end

    if (pass)
      $display("HELD SWAP PASS: %0d of %0d swaps removed destinations with released lengths; held lookahead entries of absent destinations %s; at least %0d early releases of other destinations after each",
               removals, swaps, (latest < 0) ? "never seen" : $sformatf("gone %0d clk_div4 cycles after a swap", latest + 1),
               fewest);
    else
      $display("HELD SWAP FAIL: %s", headline);
  endtask

endmodule
