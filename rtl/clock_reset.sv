// ----------------------------------------------------------------------------
// clock_reset.sv  Clock roots, divided clocks and reset release
// ----------------------------------------------------------------------------
module clock_reset (
  input  logic clk_core,
  input  logic pclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic presetn,
  output logic clk_core_gated,
  output logic clk_div2,
  output logic clk_div4,
  output logic pclk_root,
  output logic rst_core,
  output logic rst_div2,
  output logic rst_div4,
  output logic rst_apb,
  output logic div2_edge_next,
  output logic div4_edge_next
);

  // --------------------------------------------------------------------------
  // Clock roots
  // --------------------------------------------------------------------------
  logic clk_root;

  cell_clock_mux u_mux_core (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  cell_clock_mux u_mux_apb (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (pclk_root)
  );

  // --------------------------------------------------------------------------
  // Phase counter
  // --------------------------------------------------------------------------
  logic       phase_release;
  logic       rst_phase;
  logic [1:0] phase;

  cell_sync_reset u_sync_phase (
    .clk         (clk_root),
    .rst_n_async (rst_n),
    .q_n         (phase_release)
  );

  assign rst_phase = ~phase_release & ~scan_mode;

  // While the counter is held, every gate is open, so all three domains see
  // clock edges and their synchronous resets take effect during rst_n.
  always_ff @(posedge clk_root) begin
    if (rst_phase) begin
      phase          <= 2'd0;
      div2_edge_next <= 1'b1;
      div4_edge_next <= 1'b1;
    end else begin
      phase          <= phase + 2'd1;
      div2_edge_next <= ~phase[0];
      div4_edge_next <= (phase == 2'd2);
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  // The core gate never closes in function. It gives the core clock the same
  // insertion cell as the divided clocks. Its enable comes from a register
  // because a gate with a constant enable hides its clock from the timer.
  logic core_enable;

  always_ff @(posedge clk_root) begin
    core_enable <= 1'b1;
  end

  cell_clock_gate u_gate_core (
    .clk         (clk_root),
    .enable      (core_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_core_gated)
  );

  cell_clock_gate u_gate_div2 (
    .clk         (clk_root),
    .enable      (div2_edge_next),
    .test_enable (scan_mode),
    .gated_clk   (clk_div2)
  );

  cell_clock_gate u_gate_div4 (
    .clk         (clk_root),
    .enable      (div4_edge_next),
    .test_enable (scan_mode),
    .gated_clk   (clk_div4)
  );

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  // Each synchronizer is cleared by the one before it, so assertion reaches
  // every domain at once and release follows phase, div4, div2, core.
  logic div4_release;
  logic div2_release;
  logic core_release;
  logic apb_release;

  cell_sync_reset u_sync_div4 (
    .clk         (clk_div4),
    .rst_n_async (phase_release),
    .q_n         (div4_release)
  );

  cell_sync_reset u_sync_div2 (
    .clk         (clk_div2),
    .rst_n_async (div4_release),
    .q_n         (div2_release)
  );

  cell_sync_reset u_sync_core (
    .clk         (clk_core_gated),
    .rst_n_async (div2_release),
    .q_n         (core_release)
  );

  cell_sync_reset u_sync_apb (
    .clk         (pclk_root),
    .rst_n_async (presetn),
    .q_n         (apb_release)
  );

  assign rst_div4 = ~div4_release & ~scan_mode;
  assign rst_div2 = ~div2_release & ~scan_mode;
  assign rst_core = ~core_release & ~scan_mode;
  assign rst_apb  = ~apb_release & ~scan_mode;

endmodule
