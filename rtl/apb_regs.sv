// ----------------------------------------------------------------------------
// apb_regs.sv  APB register file with handshake to clk_div4
// ----------------------------------------------------------------------------
module apb_regs #(
  parameter int NUM_DEST = 64
) (
  // APB (pclk_root)
  input  logic        pclk,
  input  logic        rst_apb,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Register side
  input  logic        clk_div4,
  input  logic        rst_div4,

  // Drop counting sources
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        div4_edge_next,
  input  logic        clk_div2,
  input  logic        rst_div2,
  input  logic        drop_beat,
  input  logic        drop_frame,
  input  logic [1:0]  drop_beats_inc,
  input  logic        drop_frames_inc,

  // Scheduler configuration and status
  output logic [17:0] frame_words,
  output logic [8:0]  superframe,
  output logic        swap_request,
  input  logic        swap_done,
  input  logic        map_valid,
  input  logic        active_page,
  input  logic        overrun_set,

  // Map shadow page
  output logic        map_wr_valid,
  output logic [7:0]  map_wr_index,
  output logic [31:0] map_wr_data,
  output logic        map_rd_valid,
  output logic [7:0]  map_rd_index,
  input  logic [31:0] map_rd_data,
  input  logic        map_busy
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [9:0] WORD_CTRL        = 10'h000;
  localparam logic [9:0] WORD_FRAME_WORDS = 10'h001;
  localparam logic [9:0] WORD_SUPERFRAME  = 10'h002;
  localparam logic [9:0] WORD_STATUS      = 10'h003;
  localparam logic [9:0] WORD_DROP_BEATS  = 10'h004;
  localparam logic [9:0] WORD_DROP_FRAMES = 10'h005;
  localparam logic [9:0] WORD_ID          = 10'h006;

  localparam logic [17:0] FRAME_WORDS_RESET = 18'd132812;
  localparam int          MIN_ALLOC         = 8;

  // Identification
  localparam logic [15:0] BLOCK_CODE        = 16'h5D4D;
  localparam logic [3:0]  BASE_REVISION     = 4'd4;
  localparam logic [3:0]  METAL_REVISION    = 4'h0;

  // --------------------------------------------------------------------------
  // APB side (pclk)
  // --------------------------------------------------------------------------
  logic        request;
  logic [11:2] held_addr;
  logic [22:0] held_wdata;
  logic        held_write;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        rejoin_request;
  logic        rejoin_acknowledge;
  logic        rejoin_acknowledge_sync;
  logic        reset_notice;
  logic        reset_notice_sync;
  logic        notice_seen;
  logic        requests_open;
  logic        requests_open_sync;
  logic        response_error;
  logic [31:0] response_data;
  logic        access;
  logic        raise;

  cell_sync #(.WIDTH(1)) u_sync_acknowledge (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  cell_sync #(.WIDTH(1)) u_sync_rejoin_acknowledge (
    .clk (pclk),
    .d   (rejoin_acknowledge),
    .q   (rejoin_acknowledge_sync)
  );

  cell_sync #(.WIDTH(1)) u_sync_reset_notice (
    .clk (pclk),
    .d   (reset_notice),
    .q   (reset_notice_sync)
  );

  cell_sync #(.WIDTH(1)) u_sync_requests_open (
    .clk (pclk),
    .d   (requests_open),
    .q   (requests_open_sync)
  );

  assign access = psel & penable & ~pready;
  assign raise  = access & ~request & ~acknowledge_sync & requests_open_sync
                & ~rejoin_request & ~rejoin_acknowledge_sync;

  // While requests are closed every access ends with PSLVERR and a raised
  // request is dropped. The register side takes nothing in that time, so
  // the refused access has no effect.
  always_ff @(posedge pclk) begin
    if (rst_apb) begin
      request        <= 1'b0;
      rejoin_request <= 1'b1;
      pready         <= 1'b0;
      pslverr        <= 1'b0;
      prdata         <= 32'd0;
    end else begin
      pready <= 1'b0;
      if (rejoin_acknowledge_sync) begin
        rejoin_request <= 1'b0;
      end
      if (!requests_open_sync) begin
        request <= 1'b0;
        if (access) begin
          pready  <= 1'b1;
          pslverr <= 1'b1;
          prdata  <= 32'd0;
        end
      end else if (access && request && acknowledge_sync) begin
        request <= 1'b0;
        pready  <= 1'b1;
        pslverr <= response_error;
        prdata  <= response_data;
      end else if (raise) begin
        request <= 1'b1;
      end
    end
  end

  // Third stage of the notice synchronizer, returned to clk_div4. It takes
  // no reset, so presetn leaves a notice in progress alone.
  always_ff @(posedge pclk) begin
    notice_seen <= reset_notice_sync;
  end

  // The held access is never reset: the register side may still be reading
  // it when an APB reset clears the request.
  always_ff @(posedge pclk) begin
    if (raise) begin
      held_addr  <= paddr[11:2];
      held_wdata <= {pwdata[31], pwdata[21:0]};
      held_write <= pwrite;
    end
  end

  // --------------------------------------------------------------------------
  // Handshake, register side (clk_div4)
  // --------------------------------------------------------------------------
  logic        request_sync;
  logic        rejoin_request_sync;
  logic        notice_seen_sync;
  logic        command_valid;
  logic        map_reading;
  logic [11:2] command_addr;
  logic [22:0] command_wdata;
  logic        command_write;

  cell_sync #(.WIDTH(1)) u_sync_request (
    .clk (clk_div4),
    .d   (request),
    .q   (request_sync)
  );

  cell_sync #(.WIDTH(1)) u_sync_rejoin_request (
    .clk (clk_div4),
    .d   (rejoin_request),
    .q   (rejoin_request_sync)
  );

  cell_sync #(.WIDTH(1)) u_sync_notice_seen (
    .clk (clk_div4),
    .d   (notice_seen),
    .q   (notice_seen_sync)
  );

  // --------------------------------------------------------------------------
  // Command decode
  // --------------------------------------------------------------------------
  logic [9:0]  command_word;
  logic        command_map;
  logic        map_entry_ok;
  logic        command_known;
  logic        command_done;
  logic        command_error;
  logic [31:0] command_rdata;
  logic        swap_pending;
  logic        overrun;
  logic [31:0] drop_beats;
  logic [31:0] drop_frames;
  logic [31:0] identification;

  assign command_word  = command_addr[11:2];
  assign command_map   = command_addr[11:10] == 2'b01;
  assign map_entry_ok  = (command_wdata[15:0] >= 16'(MIN_ALLOC))
                       & ({1'b0, command_wdata[21:16]} < 7'(NUM_DEST))
                       & ~swap_pending;
  assign command_known = command_map
                       | (command_word == WORD_CTRL)
                       | (command_word == WORD_FRAME_WORDS)
                       | (command_word == WORD_SUPERFRAME)
                       | (command_word == WORD_STATUS)
                       | (command_word == WORD_DROP_BEATS)
                       | (command_word == WORD_DROP_FRAMES)
                       | (command_word == WORD_ID);

  always_comb begin
    case (command_word)
      WORD_CTRL:        command_rdata = {31'd0, swap_pending};
      WORD_FRAME_WORDS: command_rdata = {14'd0, frame_words};
      WORD_SUPERFRAME:  command_rdata = {23'd0, superframe};
      WORD_STATUS:      command_rdata = {23'd0, overrun, 5'd0, active_page, map_valid, swap_pending};
      WORD_DROP_BEATS:  command_rdata = drop_beats;
      WORD_DROP_FRAMES: command_rdata = drop_frames;
      WORD_ID:          command_rdata = identification;
      default:          command_rdata = 32'd0;
    endcase
  end

  // A map access waits while the scheduler reads the shadow page.
  assign map_wr_valid  = command_valid & ~map_reading & command_map & command_write & map_entry_ok & ~map_busy;
  assign map_rd_valid  = command_valid & ~map_reading & command_map & ~command_write & ~map_busy;
  assign map_wr_index  = command_addr[9:2];
  assign map_rd_index  = command_addr[9:2];
  assign map_wr_data   = {command_wdata[22], 9'd0, command_wdata[21:0]};
  assign command_done  = command_valid & ~map_reading & ~(command_map & map_busy & ~(command_write & ~map_entry_ok));
  assign command_error = ~command_known | (command_map & command_write & ~map_entry_ok)
                       | ((command_word == WORD_ID) & command_write);

  // --------------------------------------------------------------------------
  // Identification
  // --------------------------------------------------------------------------
  // Each metal-revision bit is a net from its own pair of ties, kept through
  // synthesis and layout, so that a metal-only change can move it to the
  // other tie.
  (* keep *) logic [3:0] metal_revision;

  for (genvar i = 0; i < 4; i++) begin : gen_metal_revision
    cell_tie_bit #(.VALUE(METAL_REVISION[i])) u_tie (
      .tie (metal_revision[i])
    );
  end

  assign identification = {BLOCK_CODE, 8'(NUM_DEST), BASE_REVISION, metal_revision};

  // --------------------------------------------------------------------------
  // Handshake sequence
  // --------------------------------------------------------------------------
  // Each rst_n sets reset_notice until its echo from the APB side returns,
  // and requests open only once the echo has fallen again. A pulse too short
  // for the APB side to sample is still seen there, and a request raised
  // before the APB side refused it is never taken.
  logic take;

  assign take = request_sync & ~acknowledge & ~command_valid & ~map_reading & requests_open;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      acknowledge   <= 1'b0;
      command_valid <= 1'b0;
      map_reading   <= 1'b0;
      reset_notice  <= 1'b1;
      requests_open <= 1'b0;
    end else begin
      if (!request_sync) begin
        acknowledge <= 1'b0;
      end
      if (notice_seen_sync) begin
        reset_notice <= 1'b0;
      end
      if (!reset_notice && !notice_seen_sync) begin
        requests_open <= 1'b1;
      end
      if (take) begin
        command_valid <= 1'b1;
      end
      if (command_done) begin
        command_valid <= 1'b0;
        if (command_map && !command_write) begin
          map_reading <= 1'b1;
        end else begin
          acknowledge    <= 1'b1;
          response_error <= command_error;
          response_data  <= command_write ? 32'd0 : command_rdata;
        end
      end
      if (map_reading) begin
        map_reading    <= 1'b0;
        acknowledge    <= 1'b1;
        response_error <= 1'b0;
        response_data  <= map_rd_data;
      end
    end
  end

  // After presetn the rejoin is answered once no command is left and the
  // old request has fallen, so a command taken before presetn is performed
  // once and never answered. rst_n clears every command, so the flag needs
  // no reset of its own.
  always_ff @(posedge clk_div4) begin
    rejoin_acknowledge <= rejoin_request_sync
                        & (rejoin_acknowledge | (~request_sync & ~command_valid & ~map_reading));
  end

  always_ff @(posedge clk_div4) begin
    if (take) begin
      command_addr  <= held_addr;
      command_wdata <= held_wdata;
      command_write <= held_write;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic write_strobe;

  assign write_strobe = command_done & command_write & ~command_map;

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      frame_words  <= FRAME_WORDS_RESET;
      superframe   <= 9'd1;
      swap_pending <= 1'b0;
      overrun      <= 1'b0;
    end else begin
      if (write_strobe && command_word == WORD_FRAME_WORDS) begin
        frame_words <= command_wdata[17:0];
      end
      if (write_strobe && command_word == WORD_SUPERFRAME) begin
        superframe <= command_wdata[8:0];
      end
      if (write_strobe && command_word == WORD_CTRL && command_wdata[0]) begin
        swap_pending <= 1'b1;
      end else if (swap_done) begin
        swap_pending <= 1'b0;
      end
      if (overrun_set) begin
        overrun <= 1'b1;
      end else if (write_strobe && command_word == WORD_STATUS && command_wdata[8]) begin
        overrun <= 1'b0;
      end
    end
  end

  assign swap_request = swap_pending;

  // --------------------------------------------------------------------------
  // Drop counts, clk_core part
  // --------------------------------------------------------------------------
  // Pulses are summed over each clk_div4 cycle and published at the core edge
  // that is a clk_div4 edge, so every sum is held for one whole clk_div4 cycle.
  logic [2:0] core_beats_sum;
  logic [2:0] core_frames_sum;
  logic [2:0] core_beats_out;
  logic [2:0] core_frames_out;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      core_beats_sum  <= 3'd0;
      core_frames_sum <= 3'd0;
      core_beats_out  <= 3'd0;
      core_frames_out <= 3'd0;
    end else if (div4_edge_next) begin
      core_beats_sum  <= 3'd0;
      core_frames_sum <= 3'd0;
      core_beats_out  <= core_beats_sum + 3'(drop_beat);
      core_frames_out <= core_frames_sum + 3'(drop_frame);
    end else begin
      core_beats_sum  <= core_beats_sum + 3'(drop_beat);
      core_frames_sum <= core_frames_sum + 3'(drop_frame);
    end
  end

  // --------------------------------------------------------------------------
  // Drop counts, clk_div2 part
  // --------------------------------------------------------------------------
  // div2_first samples div4_edge_next, so it is high in the clk_div2 cycle
  // that starts on a clk_div4 edge; the other cycle ends on one.
  logic       div2_first;
  logic [1:0] div2_beats_sum;
  logic       div2_frames_sum;
  logic [2:0] div2_beats_out;
  logic [1:0] div2_frames_out;

  always_ff @(posedge clk_div2) begin
    if (rst_div2) begin
      div2_first      <= 1'b0;
      div2_beats_sum  <= 2'd0;
      div2_frames_sum <= 1'b0;
      div2_beats_out  <= 3'd0;
      div2_frames_out <= 2'd0;
    end else begin
      div2_first <= div4_edge_next;
      if (div2_first) begin
        div2_beats_sum  <= drop_beats_inc;
        div2_frames_sum <= drop_frames_inc;
      end else begin
        div2_beats_sum  <= 2'd0;
        div2_frames_sum <= 1'b0;
        div2_beats_out  <= 3'(div2_beats_sum) + 3'(drop_beats_inc);
        div2_frames_out <= 2'(div2_frames_sum) + 2'(drop_frames_inc);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Drop counters (clk_div4)
  // --------------------------------------------------------------------------
  logic [2:0]  beats_core_q;
  logic [2:0]  frames_core_q;
  logic [2:0]  beats_div2_q;
  logic [1:0]  frames_div2_q;
  logic [32:0] beats_total;
  logic [32:0] frames_total;
  logic        clear_beats;
  logic        clear_frames;

  assign clear_beats  = write_strobe & (command_word == WORD_DROP_BEATS);
  assign clear_frames = write_strobe & (command_word == WORD_DROP_FRAMES);
  assign beats_total  = (clear_beats ? 33'd0 : {1'b0, drop_beats}) + 33'(beats_core_q) + 33'(beats_div2_q);
  assign frames_total = (clear_frames ? 33'd0 : {1'b0, drop_frames}) + 33'(frames_core_q) + 33'(frames_div2_q);

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      beats_core_q  <= 3'd0;
      frames_core_q <= 3'd0;
      beats_div2_q  <= 3'd0;
      frames_div2_q <= 2'd0;
      drop_beats    <= 32'd0;
      drop_frames   <= 32'd0;
    end else begin
      beats_core_q  <= core_beats_out;
      frames_core_q <= core_frames_out;
      beats_div2_q  <= div2_beats_out;
      frames_div2_q <= div2_frames_out;
      drop_beats    <= beats_total[32] ? 32'hFFFF_FFFF : beats_total[31:0];
      drop_frames   <= frames_total[32] ? 32'hFFFF_FFFF : frames_total[31:0];
    end
  end

endmodule
