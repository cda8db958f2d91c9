// ----------------------------------------------------------------------------
// ingress.sv  Client beat pairing into 16-byte units
// ----------------------------------------------------------------------------
module ingress #(
  parameter int NUM_DEST = 64
) (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         div2_edge_next,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  input  logic [5:0]   s_axis_tdest,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         unit_valid,
  output logic [5:0]   unit_dest,
  output logic [127:0] unit_data,
  output logic [4:0]   unit_bytes,
  output logic         unit_last,
  output logic         unit_error,
  output logic         unit_orphan,

  output logic         drop_beat,
  output logic         drop_frame
);

  localparam int FIFO_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic        in_valid;
  logic [63:0] in_data;
  logic [7:0]  in_keep;
  logic [5:0]  in_dest;
  logic        in_last;
  logic        tready_q;
  logic        tready_pin;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_axis_tvalid & tready_q;
    end
  end

  always_ff @(posedge clk_core) begin
    in_data <= s_axis_tdata;
    in_keep <= s_axis_tkeep;
    in_dest <= s_axis_tdest;
    in_last <= s_axis_tlast;
  end

  // --------------------------------------------------------------------------
  // Beat checks
  // --------------------------------------------------------------------------
  // The checks are made before the beat queue, so that the pairing path
  // starts from their results.
  logic       in_in_range;
  logic       in_keep_ok;
  logic [3:0] in_bytes;

  assign in_in_range = (7'(in_dest) < 7'(NUM_DEST));

  always_comb begin
    if (in_last) begin
      in_keep_ok = (in_keep != 8'h00) && ((in_keep & (in_keep + 8'h01)) == 8'h00);
    end else begin
      in_keep_ok = (in_keep == 8'hff);
    end
  end

  always_comb begin
    in_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (in_keep[i]) begin
        in_bytes = 4'(i + 1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  logic [63:0] fifo_data     [FIFO_DEPTH];
  logic [5:0]  fifo_dest     [FIFO_DEPTH];
  logic        fifo_last     [FIFO_DEPTH];
  logic        fifo_in_range [FIFO_DEPTH];
  logic        fifo_keep_ok  [FIFO_DEPTH];
  logic [3:0]  fifo_bytes    [FIFO_DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  fifo_count;
  logic        pop;

  always_ff @(posedge clk_core) begin
    if (in_valid) begin
      fifo_data[write_pointer]     <= in_data;
      fifo_dest[write_pointer]     <= in_dest;
      fifo_last[write_pointer]     <= in_last;
      fifo_in_range[write_pointer] <= in_in_range;
      fifo_keep_ok[write_pointer]  <= in_keep_ok;
      fifo_bytes[write_pointer]    <= in_bytes;
    end
  end

  // TREADY is registered, so it allows for the beat in the input register and
  // one more that may be accepted in the cycle it falls. tready_pin is a copy
  // of tready_q that drives only the pin, whose output budget is short.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      tready_q      <= 1'b0;
      tready_pin    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(in_valid);
      read_pointer  <= read_pointer + 2'(pop);
      fifo_count    <= fifo_count + 3'(in_valid) - 3'(pop);
      tready_q      <= (fifo_count + 3'(in_valid) + 3'(tready_q)) < 3'(FIFO_DEPTH);
      tready_pin    <= (fifo_count + 3'(in_valid) + 3'(tready_q)) < 3'(FIFO_DEPTH);
    end
  end

  // The reset asserts asynchronously, so TREADY falls in the first cycle of
  // rst_n rather than at the next edge.
  assign s_axis_tready = tready_pin & ~rst_core;

  // --------------------------------------------------------------------------
  // Head beat
  // --------------------------------------------------------------------------
  logic        head_valid;
  logic [63:0] head_data;
  logic [5:0]  head_dest;
  logic        head_last;
  logic        head_in_range;
  logic        head_keep_ok;
  logic [3:0]  head_bytes;

  assign head_valid    = (fifo_count != 3'd0);
  assign head_data     = fifo_data[read_pointer];
  assign head_dest     = fifo_dest[read_pointer];
  assign head_last     = fifo_last[read_pointer];
  assign head_in_range = fifo_in_range[read_pointer];
  assign head_keep_ok  = fifo_keep_ok[read_pointer];
  assign head_bytes    = fifo_bytes[read_pointer];

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------
  // A unit is emitted only in the core cycle that ends with a clk_div2 edge,
  // so the unit register changes once per clk_div2 cycle.
  logic        pending_valid;
  logic [63:0] pending_data;
  logic [5:0]  pending_dest;
  logic        pending_error;
  logic        orphan;

  logic        emit;
  logic [5:0]  emit_dest;
  logic [4:0]  emit_bytes;
  logic        emit_last;
  logic        emit_error;
  logic        emit_orphan;
  logic        emit_pair;
  logic        take_pending;
  logic        clear_pending;
  logic        set_orphan;
  logic        clear_orphan;
  logic        drop_head;

  always_comb begin
    pop           = 1'b0;
    emit          = 1'b0;
    emit_dest     = head_dest;
    emit_bytes    = 5'd8;
    emit_last     = head_last;
    emit_error    = 1'b1;
    emit_orphan   = 1'b0;
    emit_pair     = 1'b0;
    take_pending  = 1'b0;
    clear_pending = 1'b0;
    set_orphan    = 1'b0;
    clear_orphan  = 1'b0;
    drop_head     = 1'b0;

    if (head_valid) begin
      if (!head_in_range) begin
        // Another destination inside a unit: the open unit is bad as well
        if (!pending_valid) begin
          pop       = 1'b1;
          drop_head = 1'b1;
        end else if (div2_edge_next) begin
          pop           = 1'b1;
          drop_head     = 1'b1;
          emit          = 1'b1;
          emit_dest     = pending_dest;
          emit_last     = 1'b0;
          clear_pending = 1'b1;
        end
      end else if (orphan) begin
        if (div2_edge_next) begin
          pop          = 1'b1;
          emit         = 1'b1;
          emit_orphan  = 1'b1;
          clear_orphan = 1'b1;
        end
      end else if (!pending_valid) begin
        if (!head_last) begin
          pop          = 1'b1;
          take_pending = 1'b1;
        end else if (div2_edge_next) begin
          pop        = 1'b1;
          emit       = 1'b1;
          emit_bytes = head_keep_ok ? 5'(head_bytes) : 5'd8;
          emit_error = ~head_keep_ok;
        end
      end else if (head_dest == pending_dest) begin
        if (div2_edge_next) begin
          pop           = 1'b1;
          emit          = 1'b1;
          emit_pair     = 1'b1;
          emit_error    = pending_error | ~head_keep_ok;
          emit_bytes    = emit_error ? 5'd16 : 5'd8 + 5'(head_bytes);
          clear_pending = 1'b1;
        end
      end else if (div2_edge_next) begin
        // The second beat stays at the head and leaves as a unit of its own
        emit          = 1'b1;
        emit_dest     = pending_dest;
        emit_last     = 1'b0;
        clear_pending = 1'b1;
        set_orphan    = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      pending_valid <= 1'b0;
      orphan        <= 1'b0;
    end else begin
      if (take_pending) begin
        pending_valid <= 1'b1;
      end else if (clear_pending) begin
        pending_valid <= 1'b0;
      end
      if (set_orphan) begin
        orphan <= 1'b1;
      end else if (clear_orphan) begin
        orphan <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (take_pending) begin
      pending_data  <= head_data;
      pending_dest  <= head_dest;
      pending_error <= ~head_keep_ok;
    end
  end

  // --------------------------------------------------------------------------
  // Unit register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      unit_valid <= 1'b0;
    end else if (div2_edge_next) begin
      unit_valid <= emit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (emit) begin
      unit_dest         <= emit_dest;
      unit_data[63:0]   <= emit_pair ? pending_data : head_data;
      unit_data[127:64] <= head_data;
      unit_bytes        <= emit_bytes;
      unit_last         <= emit_last;
      unit_error        <= emit_error;
      unit_orphan       <= emit_orphan;
    end
  end

  // --------------------------------------------------------------------------
  // Out-of-range destinations
  // --------------------------------------------------------------------------
  logic new_invalid_frame;

  if (NUM_DEST < 64) begin : gen_invalid
    localparam int INVALID_DESTS = 64 - NUM_DEST;
    localparam int INVALID_BITS  = (INVALID_DESTS > 1) ? $clog2(INVALID_DESTS) : 1;

    logic [INVALID_DESTS-1:0] invalid_open;
    logic [INVALID_BITS-1:0]  invalid_index;

    assign invalid_index     = INVALID_BITS'(head_dest - 6'(NUM_DEST));
    assign new_invalid_frame = drop_head & ~invalid_open[invalid_index];

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        invalid_open <= '0;
      end else if (drop_head) begin
        invalid_open[invalid_index] <= ~head_last;
      end
    end
  end else begin : gen_all_valid
    assign new_invalid_frame = 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      drop_beat  <= 1'b0;
      drop_frame <= 1'b0;
    end else begin
      drop_beat  <= drop_head;
      drop_frame <= new_invalid_frame;
    end
  end

endmodule
