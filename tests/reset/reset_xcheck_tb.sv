`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// reset_xcheck_tb.sv  Unknown outputs after rst_n and presetn
// ----------------------------------------------------------------------------

module reset_xcheck_tb;

  localparam real CORE_PERIOD  = 0.941176;
  localparam real APB_PERIOD   = 10.0;
  localparam int  RESET_CYCLES = 128;
  localparam int  CHECK_CYCLES = 512;
  localparam int  SIGNALS      = 9;
  localparam int  CHECKED      = 7;

  // ==========================================================================
  // Clocks and pins
  // ==========================================================================
  logic clk_core = 1'b0;
  logic pclk     = 1'b0;
  logic rst_n    = 1'b0;
  logic presetn  = 1'b0;

  wire [7:0]  scan_out;
  wire        s_axis_tready;
  wire        credit_valid;
  wire [5:0]  credit_dest;
  wire        credit_frame;
  wire [63:0] fec_data;
  wire [1:0]  fec_word_type;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  initial begin
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  // APB clock at an unrelated phase
  initial begin
    #3.217;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  ds_mapper dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .s_axis_tdata   (64'd0),
    .s_axis_tkeep   (8'd0),
    .s_axis_tdest   (6'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .credit_valid   (credit_valid),
    .credit_dest    (credit_dest),
    .credit_frame   (credit_frame),
    .fec_data       (fec_data),
    .fec_word_type  (fec_word_type),
    .fec_take       (1'b0),
    .fec_frame_sync (1'b0),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (1'b0),
    .penable        (1'b0),
    .pwrite         (1'b0),
    .paddr          (12'd0),
    .pwdata         (32'd0),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr)
  );

  // ==========================================================================
  // Outputs under test
  // ==========================================================================
  // The first CHECKED signals fail the run when unknown. The data outputs
  // after them are only reported.
  string names [SIGNALS] = '{"s_axis_tready", "credit_valid", "credit_dest",
                             "credit_frame", "fec_word_type", "pready", "pslverr",
                             "fec_data", "prdata"};
  int    widths [SIGNALS] = '{1, 1, 6, 1, 2, 1, 1, 64, 32};

  function automatic logic [63:0] output_value(int index);
    case (index)
      0:       return 64'(s_axis_tready);
      1:       return 64'(credit_valid);
      2:       return 64'(credit_dest);
      3:       return 64'(credit_frame);
      4:       return 64'(fec_word_type);
      5:       return 64'(pready);
      6:       return 64'(pslverr);
      7:       return fec_data;
      default: return 64'(prdata);
    endcase
  endfunction

  // ==========================================================================
  // Reset, release and sampling
  // ==========================================================================
  int  samples;
  int  unknown_samples [SIGNALS];
  real first_unknown   [SIGNALS];

  initial begin
    real release_time;
    int  failed;

    for (int index = 0; index < SIGNALS; index++) begin
      unknown_samples[index] = 0;
      first_unknown[index]   = -1.0;
    end
    samples = 0;

    // Both resets asserted from the start, with all inputs low
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD / 4);
    rst_n   = 1'b1;
    presetn = 1'b1;
    release_time = $realtime;

    // Every output is sampled at each falling core edge after release.
    repeat (CHECK_CYCLES) begin
      @(negedge clk_core);
      samples++;
      for (int index = 0; index < SIGNALS; index++) begin
        if ($isunknown(output_value(index))) begin
          unknown_samples[index]++;
          if (first_unknown[index] < 0.0) begin
            first_unknown[index] = $realtime;
          end
        end
      end
    end

    // Report
    $display("%16s %6s %9s %8s %8s %14s", "output", "width", "role", "samples",
             "unknown", "first_ns");
    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      $display("%16s %6d %9s %8d %8d %14s", names[index], widths[index],
               index < CHECKED ? "checked" : "reported", samples, unknown_samples[index],
               first_unknown[index] < 0.0 ? "-" : $sformatf("%0.3f", first_unknown[index]));
      if (index < CHECKED && unknown_samples[index] != 0) begin
        failed++;
      end
    end
    $display("release at %0.3f ns, %0d core cycles sampled after it", release_time, samples);

    if (failed != 0 || samples == 0) begin
      $display("FAIL reset xcheck: %0d of %0d checked outputs unknown after reset", failed, CHECKED);
      $error("reset xcheck failed");
    end else begin
      $display("PASS reset xcheck: no checked output unknown after reset");
    end
    $finish;
  end

endmodule
