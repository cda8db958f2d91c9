// ----------------------------------------------------------------------------
// write_side.sv  Per-destination frame state and queue writes
// ----------------------------------------------------------------------------
module write_side #(
  parameter int NUM_DEST = 64,
  parameter int DEPTH    = 2 * (768 / NUM_DEST),
  parameter int SLOTS    = 256 / NUM_DEST
) (
  input  logic                  clk_div2,
  input  logic                  rst_div2,
  input  logic                  div4_edge_next,

  input  logic                  unit_valid,
  input  logic [5:0]            unit_dest,
  input  logic [127:0]          unit_data,
  input  logic [4:0]            unit_bytes,
  input  logic                  unit_last,
  input  logic                  unit_error,
  input  logic                  unit_orphan,

  output logic                  qw_valid,
  output logic [10:0]           qw_word,
  output logic [127:0]          qw_data,

  output logic                  lw_valid,
  output logic [7:0]            lw_slot,
  output logic [14:0]           lw_data,

  output logic [NUM_DEST*8-1:0] written_words,
  output logic [NUM_DEST*4-1:0] closed_frames,
  output logic [1:0]            close_valid,
  output logic [11:0]           close_dest,
  output logic [5:0]            close_frame,
  output logic [29:0]           close_length,

  input  logic                  freed_valid,
  input  logic [5:0]            freed_dest,
  input  logic                  slot_freed_valid,
  input  logic [5:0]            slot_freed_dest,

  output logic                  drop_credit_valid,
  output logic [5:0]            drop_credit_dest,
  output logic                  drop_credit_frame,

  output logic [1:0]            drop_beats_inc,
  output logic                  drop_frames_inc
);

  localparam int POINTER_BITS   = $clog2(DEPTH);
  localparam int OCCUPANCY_BITS = $clog2(DEPTH + 1);
  localparam int SLOT_BITS      = $clog2(SLOTS + 1);
  localparam int INDEX_BITS     = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int MAX_UNITS      = 1023;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  logic                in_valid;
  logic [5:0]          in_dest;
  logic [NUM_DEST-1:0] in_select;
  logic [10:0]         in_word_base;
  logic [7:0]          in_slot_base;
  logic [127:0]        in_data;
  logic [4:0]          in_bytes;
  logic                in_last;
  logic                in_error;
  logic                in_orphan;
  logic                freed;
  logic [NUM_DEST-1:0] freed_select;
  logic                slot_freed;
  logic [NUM_DEST-1:0] slot_freed_select;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      in_valid   <= 1'b0;
      freed      <= 1'b0;
      slot_freed <= 1'b0;
    end else begin
      in_valid   <= unit_valid;
      freed      <= freed_valid;
      // A clk_div4 pulse spans two clk_div2 cycles; take it in the second
      slot_freed <= slot_freed_valid & ~div4_edge_next;
    end
  end

  always_ff @(posedge clk_div2) begin
    in_dest           <= unit_dest;
    in_select         <= NUM_DEST'(1) << unit_dest;
    in_word_base      <= 11'(unit_dest * DEPTH);
    in_slot_base      <= 8'(unit_dest * SLOTS);
    in_data           <= unit_data;
    in_bytes          <= unit_bytes;
    in_last           <= unit_last;
    in_error          <= unit_error;
    in_orphan         <= unit_orphan;
    freed_select      <= NUM_DEST'(1) << freed_dest;
    slot_freed_select <= NUM_DEST'(1) << slot_freed_dest;
  end

  // --------------------------------------------------------------------------
  // Destination state
  // --------------------------------------------------------------------------
  logic [POINTER_BITS-1:0]   write_pointer [NUM_DEST];
  logic [9:0]                unit_count    [NUM_DEST];
  logic                      frame_bad     [NUM_DEST];
  logic [OCCUPANCY_BITS-1:0] occupancy     [NUM_DEST];
  logic [SLOT_BITS-1:0]      slots_used    [NUM_DEST];
  logic [INDEX_BITS-1:0]     length_index  [NUM_DEST];

  logic [POINTER_BITS-1:0]   current_pointer;
  logic [9:0]                current_units;
  logic                      current_bad;
  logic [OCCUPANCY_BITS-1:0] current_occupancy;
  logic [SLOT_BITS-1:0]      current_slots;
  logic [INDEX_BITS-1:0]     current_index;

  always_comb begin
    current_pointer   = '0;
    current_units     = '0;
    current_bad       = 1'b0;
    current_occupancy = '0;
    current_slots     = '0;
    current_index     = '0;
    for (int d = 0; d < NUM_DEST; d++) begin
      if (in_select[d]) begin
        current_pointer   = current_pointer | write_pointer[d];
        current_units     = current_units | unit_count[d];
        current_bad       = current_bad | frame_bad[d];
        current_occupancy = current_occupancy | occupancy[d];
        current_slots     = current_slots | slots_used[d];
        current_index     = current_index | length_index[d];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unit decision
  // --------------------------------------------------------------------------
  // All units but a frame's last carry 16 bytes, so the open frame is kept as
  // a unit count and the length checks need no adder.
  logic ring_full;
  logic frame_start;
  logic too_short;
  logic too_long;
  logic violation;
  logic write_unit;
  logic close_good;
  logic close_aborted;
  logic drop_unit;
  logic new_bad_frame;
  logic credit_frame;
  logic slot_taken;

  assign ring_full   = (current_occupancy == OCCUPANCY_BITS'(DEPTH));
  assign frame_start = ~current_bad & (current_units == 10'd0);
  assign too_short   = in_last & ((current_units < 10'd3) | ((current_units == 10'd3) & (in_bytes != 5'd16)));
  assign too_long    = (current_units == 10'(MAX_UNITS)) & (in_bytes == 5'd16);

  always_comb begin
    violation = in_error | ring_full | too_short | too_long;
    if (frame_start) begin
      violation = violation | (current_slots == SLOT_BITS'(SLOTS));
    end
  end

  assign write_unit    = in_valid & ~current_bad & ~violation;
  assign close_good    = write_unit & in_last;
  assign close_aborted = in_valid & ~current_bad & violation & ~frame_start;
  assign drop_unit     = in_valid & (current_bad | violation);
  assign new_bad_frame = in_valid & ~current_bad & violation;
  assign slot_taken    = write_unit & frame_start;

  // A frame that wrote nothing hands its slot back with its first unit's word
  // credit, unless that unit came without a word credit. A frame refused for
  // want of a slot still took one at the traffic manager, so it is returned.
  assign credit_frame  = frame_start;

  // --------------------------------------------------------------------------
  // Queue and length writes
  // --------------------------------------------------------------------------
  // Both requests are sampled by the memories at the next clk_div2 edge.
  assign qw_valid = write_unit;
  assign qw_word  = in_word_base + 11'(current_pointer);
  assign qw_data  = in_data;

  assign lw_valid = close_good | close_aborted;
  assign lw_slot  = in_slot_base + 8'(current_index);

  always_comb begin
    if (close_good) begin
      lw_data = {1'b0, {current_units, 4'd0} + 14'(in_bytes)};
    end else begin
      lw_data = {1'b1, current_units, 4'd0};
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      for (int d = 0; d < NUM_DEST; d++) begin
        write_pointer[d] <= '0;
        unit_count[d]    <= '0;
        frame_bad[d]     <= 1'b0;
        occupancy[d]     <= '0;
        slots_used[d]    <= '0;
        length_index[d]  <= '0;
      end
    end else begin
      for (int d = 0; d < NUM_DEST; d++) begin
        if (in_valid && in_select[d]) begin
          if (write_unit) begin
            write_pointer[d] <= (current_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : current_pointer + 1'b1;
          end
          if (write_unit && !in_last) begin
            unit_count[d] <= current_units + 10'd1;
          end else if (write_unit || close_aborted) begin
            unit_count[d] <= '0;
          end
          if (drop_unit) begin
            frame_bad[d] <= ~in_last;
          end
          if (lw_valid) begin
            length_index[d] <= (current_index == INDEX_BITS'(SLOTS - 1)) ? '0 : current_index + 1'b1;
          end
        end
        occupancy[d]  <= occupancy[d] + OCCUPANCY_BITS'(write_unit & in_select[d])
                                      - OCCUPANCY_BITS'(freed & freed_select[d]);
        slots_used[d] <= slots_used[d] + SLOT_BITS'(slot_taken & in_select[d])
                                       - SLOT_BITS'(slot_freed & slot_freed_select[d]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drop credits and counts
  // --------------------------------------------------------------------------
  // A unit that found its ring full, and the stray beat of another
  // destination inside a unit, came without a word credit of their own.
  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      drop_credit_valid <= 1'b0;
      drop_beats_inc    <= '0;
      drop_frames_inc   <= 1'b0;
    end else begin
      drop_credit_valid <= drop_unit & ~ring_full & ~in_orphan;
      drop_beats_inc    <= drop_unit ? ((in_bytes > 5'd8) ? 2'd2 : 2'd1) : 2'd0;
      drop_frames_inc   <= new_bad_frame;
    end
  end

  always_ff @(posedge clk_div2) begin
    drop_credit_dest  <= in_dest;
    drop_credit_frame <= credit_frame;
  end

  // --------------------------------------------------------------------------
  // Published counts
  // --------------------------------------------------------------------------
  // The counts move at the clk_div2 edge that samples the write requests. The
  // memories write one core cycle later, long before any read that the
  // scheduler can derive from the counts. A frame's last word and its close
  // are counted at the same edge.
  logic [7:0] written_count [NUM_DEST];
  logic [3:0] closed_count  [NUM_DEST];

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      for (int d = 0; d < NUM_DEST; d++) begin
        written_count[d] <= '0;
        closed_count[d]  <= '0;
      end
    end else begin
      for (int d = 0; d < NUM_DEST; d++) begin
        if (in_select[d]) begin
          written_count[d] <= written_count[d] + 8'(write_unit);
          closed_count[d]  <= closed_count[d] + 4'(lw_valid);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Closed frame lengths
  // --------------------------------------------------------------------------
  // Each close is also published with its length for one clk_div4 cycle, so
  // the scheduler need not wait for a length read. The upper fields hold the
  // close of the clk_div2 cycle that ends with a clk_div4 edge, the lower ones
  // that of the other cycle; the scheduler samples both with the counts.
  logic [3:0] current_closed;

  always_comb begin
    current_closed = '0;
    for (int d = 0; d < NUM_DEST; d++) begin
      if (in_select[d]) begin
        current_closed = current_closed | closed_count[d];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      close_valid <= 2'b00;
    end else if (div4_edge_next) begin
      close_valid[1] <= lw_valid;
    end else begin
      close_valid[0] <= lw_valid;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (div4_edge_next) begin
      close_dest[11:6]    <= in_dest;
      close_frame[5:3]    <= current_closed[2:0];
      close_length[29:15] <= lw_data;
    end else begin
      close_dest[5:0]     <= in_dest;
      close_frame[2:0]    <= current_closed[2:0];
      close_length[14:0]  <= lw_data;
    end
  end

  for (genvar d = 0; d < NUM_DEST; d++) begin : gen_publish
    assign written_words[d*8 +: 8] = written_count[d];
    assign closed_frames[d*4 +: 4] = closed_count[d];
  end

endmodule
