`timescale 1ns/1ps
// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Pattern shift through the scan chains of a netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

  localparam int  CHAINS     = 8;
  localparam int  MAX_LENGTH = 4096;
  localparam int  LEAD_ZEROS = 16;
  localparam real PERIOD     = 10.0;

  // ==========================================================================
  // Pins
  // ==========================================================================
  logic       scan_clk = 1'b0;
  logic [7:0] scan_in  = '0;
  wire  [7:0] scan_out;

  wire        s_axis_tready;
  wire        credit_valid;
  wire [5:0]  credit_dest;
  wire        credit_frame;
  wire [63:0] fec_data;
  wire [1:0]  fec_word_type;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  // Functional clocks are held low, so only scan_clk passes the clock muxes.
  ds_mapper dut (
    .clk_core       (1'b0),
    .rst_n          (1'b1),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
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
    .pclk           (1'b0),
    .presetn        (1'b1),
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
  // Input streams
  // ==========================================================================
  // Each chain gets zeros, a single one, zeros, and then random bits long
  // enough to fill the longest chain. The first bits in are the first out.
  logic stream [CHAINS][3 * MAX_LENGTH];

  function automatic logic stream_bit(int cycle);
    if (cycle < LEAD_ZEROS) begin
      return 1'b0;
    end
    if (cycle == LEAD_ZEROS) begin
      return 1'b1;
    end
    if (cycle <= 2 * LEAD_ZEROS) begin
      return 1'b0;
    end
    return 1'($urandom_range(1, 0));
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Every stage is an SDFH flop with an inverting output, so a chain of odd
  // length returns its input inverted. Before a chain's own length has passed
  // its output still shows the unknown start state and is not compared.
  int chain_length [CHAINS];
  int checked      [CHAINS];
  int mismatches   [CHAINS];
  int unknowns     [CHAINS];
  int first_fail   [CHAINS];
  int longest;
  int cycles;

  initial begin
    logic expected;
    logic observed;
    int   failed_chains;

    // Chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length[chain])) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $error("chain %0d length %0d is out of range", chain, chain_length[chain]);
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end

    // Streams
    cycles = longest + 2 * LEAD_ZEROS + 1 + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stream[chain][cycle] = stream_bit(cycle);
      end
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknowns[chain]   = 0;
      first_fail[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #(PERIOD / 4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < chain_length[chain]) continue;
        expected = stream[chain][cycle - chain_length[chain]] ^ chain_length[chain][0];
        observed = scan_out[chain];
        checked[chain]++;
        if (observed !== expected) begin
          if ($isunknown(observed)) begin
            unknowns[chain]++;
          end else begin
            mismatches[chain]++;
          end
          if (first_fail[chain] < 0) begin
            first_fail[chain] = cycle;
          end
        end
      end

      #(PERIOD / 4);
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
    end

    // Report
    $display("%5s %7s %10s %8s %10s %8s %10s", "chain", "length", "inversion",
             "checked", "mismatch", "unknown", "first");
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %7d %10s %8d %10d %8d %10s", chain, chain_length[chain],
               chain_length[chain][0] ? "yes" : "no", checked[chain], mismatches[chain],
               unknowns[chain], first_fail[chain] < 0 ? "-" : $sformatf("%0d", first_fail[chain]));
      if (mismatches[chain] != 0 || unknowns[chain] != 0 || checked[chain] == 0) begin
        failed_chains++;
      end
    end
    $display("shift cycles %0d, scan_clk period %0.1f ns", cycles, PERIOD);

    if (failed_chains != 0) begin
      $display("FAIL scan shift: %0d of %0d chains returned a wrong or unknown bit", failed_chains, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("PASS scan shift: every chain returned its pattern");
    end
    $finish;
  end

endmodule
