`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// padding_check.sv  Padding rule of the model on written word streams
// ----------------------------------------------------------------------------

module padding_check;

  localparam int TYPE_IDLE    = 0;
  localparam int TYPE_PAYLOAD = 1;
  localparam int TYPE_HEADER  = 2;
  localparam int TYPE_START   = 3;

  logic        clk_core = 0;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic [7:0]  s_axis_tkeep;
  logic [5:0]  s_axis_tdest;
  logic        s_axis_tlast;
  logic        s_axis_tvalid;
  logic        fec_take;
  logic        fec_frame_sync;

  // No clock runs, so the model only judges the words written to it.
  ds_mapper_model #(
    .NUM_DEST (64)
  ) model (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (1'b1),
    .credit_valid   (1'b0),
    .credit_dest    (6'd0),
    .credit_frame   (1'b0),
    .fec_data       (64'h0),
    .fec_word_type  (2'd0),
    .fec_take       (fec_take),
    .fec_frame_sync (fec_frame_sync)
  );

  // ==========================================================================
  // Word stream
  // ==========================================================================
  int  map_length;
  bit  first_word;
  int  extra_idle;
  int  frame_id [64];
  int  frame_sent [64];

  // Every destination has 1000 bytes that waited long in the block.
  task automatic case_start(int sizes [], int dests []);
    model.model_init();
    model.model_reset();
    model.cycle       = 10000;
    model.ready_seen  = 1;
    model.frame_words = 2000;
    map_length        = sizes.size();
    for (int index = 0; index < map_length; index++) begin
      model.page[1][index]       = {1'b0, 9'd0, 6'(dests[index]), 16'(sizes[index])};
      model.page_known[1][index] = 1;
    end
    model.page[1][map_length - 1][31] = 1'b1;
    model.swap_pending = 1;
    for (int dest = 0; dest < 64; dest++) begin
      model.written_total[dest] = 1000;
      model.written_aged[dest]  = 1000;
      model.written_stale[dest] = 1000;
      model.shown_total[dest]   = 1000;
      model.shown_aged[dest]    = 1000;
      model.short_rest[dest]    = 0;
      frame_id[dest]            = -1;
    end
    model.frame_sync_event();
    first_word = 1;
  endtask

  task automatic word(int word_type, logic [63:0] data);
    if (first_word)
      model.consume(TYPE_START, data);
    else
      model.consume(word_type, data);
    first_word = 0;
  endtask

  task automatic idle(int count);
    repeat (count)
      word(TYPE_IDLE, 64'h0);
  endtask

  // A frame of length bytes starts at the first fragment of a destination,
  // or earlier at queue_frame, so that idle words in front of it see it as
  // the destination's next frame.
  task automatic queue_frame(int dest, int length);
    model.build_frame(dest, length, 0, 0, 0);
    model.build_queue.delete();
    frame_id[dest]   = model.expect_queue[dest][$].id;
    frame_sent[dest] = 0;
  endtask

  task automatic fragment(int dest, int length, int bytes, bit last, bit aborted = 0);
    logic [63:0] header;
    logic [63:0] payload;
    int          base;
    if (frame_id[dest] < 0)
      queue_frame(dest, length);
    header        = '0;
    header[63:58] = 6'(dest);
    header[57]    = last;
    header[56]    = aborted;
    header[55:42] = 14'(bytes);
    header[15:0]  = model.header_check(header);
    word(TYPE_HEADER, header);
    base = frame_sent[dest];
    for (int offset = 0; offset < bytes; offset += 8) begin
      payload = '0;
      for (int lane = 0; lane < 8 && offset + lane < bytes; lane++)
        payload[lane*8 +: 8] = model.frame_byte(dest, frame_id[dest], base + offset + lane);
      word(TYPE_PAYLOAD, payload);
    end
    frame_sent[dest] += bytes;
    if (last)
      frame_id[dest] = -1;
  endtask

  // The next frame start closes the frame and judges its last allocations.
  int failures;
  int cases;

  task automatic case_end(string name, bit expect_pass, int expect_padding, int expect_violation = 0);
    bit    passed;
    string outcome;
    if (expect_pass)
      outcome = "a pass";
    else
      outcome = "a failure";
    model.frame_sync_event();
    model.consume(TYPE_START, 64'h0);
    passed = model.errors == 0;
    cases++;
    if (passed != expect_pass ||
        (expect_pass && (model.padding_words != expect_padding || model.violation_fill_words != expect_violation))) begin
      failures++;
      $display("FAIL padding case %s: %0d errors, %0d padding words, %0d violation fill words, expected %s with %0d and %0d",
               name, model.errors, model.padding_words, model.violation_fill_words, outcome, expect_padding,
               expect_violation);
    end else begin
      $display("case %s: %0d errors, %0d padding words, %0d violation fill words", name, model.errors,
               model.padding_words, model.violation_fill_words);
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // With +extra_idle=1 one more idle word follows every accepted padding, so
  // that the cases expected to pass must fail.
  initial begin
    #1;
    if (!$value$plusargs("extra_idle=%d", extra_idle))
      extra_idle = 0;
    model.error_prints = 10;
    failures = 0;
    cases    = 0;

    // (a) header with 7 words left, idle words to the end
    case_start('{16, 8}, '{1, 2});
    fragment(1, 64, 64, 1);
    fragment(1, 64, 24, 0);
    idle(3 + extra_idle);
    fragment(2, 64, 56, 0);
    case_end("header with 7 left, 3 idle words to the end", 1, 3);

    // (a) a lone idle word at the end
    case_start('{12, 8}, '{1, 2});
    fragment(1, 64, 64, 1);
    fragment(1, 64, 8, 0);
    idle(1 + extra_idle);
    fragment(2, 64, 56 - 8 * extra_idle, 0);
    case_end("header with 3 left, 1 idle word to the end", 1, 1);

    // (b) a 2-word frame end with 16 left, then fill of the last 3 words
    case_start('{9, 16, 8}, '{1, 1, 2});
    fragment(1, 72, 64, 0);
    fragment(1, 72, 8, 1);
    idle(2 + extra_idle);
    fragment(1, 64, 64, 1);
    idle(3 - extra_idle);
    fragment(2, 64, 56, 0);
    case_end("2-word frame end padded to 4 words", 1, 5);

    // (b) an empty aborted fragment with 13 left
    case_start('{9, 16, 8}, '{1, 1, 2});
    fragment(1, 64, 64, 1);
    fragment(1, 24, 16, 0);
    fragment(1, 24, 0, 1, 1);
    idle(3 + extra_idle);
    fragment(1, 64, 64 - 8 * extra_idle, 1);
    fragment(2, 64, 56, 0);
    case_end("empty aborted fragment padded to 4 words", 1, 3);

    // fill of the rest below 8 words
    case_start('{24, 8}, '{1, 2});
    fragment(1, 64, 64, 1);
    fragment(1, 64, 64, 1);
    idle(6 + extra_idle);
    fragment(2, 64, 56 - 8 * extra_idle, 0);
    case_end("fill of the last 6 words", 1, 6);

    // Fill in front of a 40-byte frame closed by violation 4, which leaves
    // 32 bytes and no padding. The extra idle word lies in front of the
    // legal frame behind it.
    case_start('{24, 8}, '{1, 2});
    fragment(1, 64, 64, 1);
    queue_frame(1, 40);
    idle(4);
    fragment(1, 40, 32, 1, 1);
    queue_frame(1, 64);
    idle(extra_idle);
    fragment(1, 64, 40 - 8 * extra_idle, 0);
    fragment(2, 64, 56, 0);
    case_end("fill of 4 words in front of an aborted frame", 1, 0, 4);

    // Idle words outside the rule
    case_start('{9, 16, 8}, '{1, 1, 2});
    fragment(1, 72, 64, 0);
    fragment(1, 72, 8, 1);
    idle(3);
    fragment(1, 64, 64, 1);
    idle(2);
    fragment(2, 64, 56, 0);
    case_end("3 idle words after a 2-word frame end", 0, 0);

    case_start('{9, 15, 8}, '{1, 1, 2});
    fragment(1, 80, 64, 0);
    fragment(1, 80, 8, 0);
    idle(2);
    fragment(1, 80, 8, 1);
    fragment(1, 64, 64, 1);
    fragment(2, 64, 56, 0);
    case_end("2 idle words after a fragment that ends no frame", 0, 0);

    case_start('{24, 8}, '{1, 2});
    fragment(1, 64, 64, 1);
    idle(15);
    fragment(2, 64, 56, 0);
    case_end("fill of 15 words behind a whole frame", 0, 0);

    case_start('{25, 8}, '{1, 2});
    fragment(1, 64, 64, 1);
    fragment(1, 64, 64, 1);
    idle(3);
    fragment(1, 64, 24, 0);
    fragment(2, 64, 56, 0);
    case_end("3 idle words in the last 7 before a header", 0, 0);

    case_start('{16, 8}, '{1, 2});
    fragment(1, 112, 112, 1);
    idle(1);
    fragment(2, 64, 56, 0);
    case_end("lone idle word at the end behind 15 words", 0, 0);

    case_start('{24, 8}, '{1, 2});
    fragment(1, 64, 64, 1);
    queue_frame(1, 64);
    idle(4);
    fragment(1, 64, 64, 1);
    fragment(1, 64, 8, 0);
    fragment(2, 64, 56, 0);
    case_end("fill of 4 words in front of a legal frame", 0, 0);

    if (failures == 0)
      $display("PASS padding-rule: %0d cases", cases);
    else
      $display("FAIL padding-rule: %0d of %0d cases", failures, cases);
    $finish;
  end

endmodule
