// ---------------------------------------------------------------------------
// clock_root.sv  Clock mux, live select, test muxes, resets
// ---------------------------------------------------------------------------

module clock_root (
  input  logic ref_hf,
  input  logic ref_lf,
  input  logic hclk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_n,
  input  logic hresetn,
  input  logic mode_write,
  input  logic mode_lf_wdata,
  output logic core_clk,
  output logic bus_clk,
  output logic core_rst_n,
  output logic live_lf,
  output logic switching,
  output logic select_ready
);

  // ==========================================================================
  // Test muxes
  // ==========================================================================

  logic hf_branch;
  logic lf_branch;
  logic mux_clk;

  clock_test_mux u_hf_test_mux (
    .clk_in    (ref_hf),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (hf_branch)
  );

  clock_test_mux u_lf_test_mux (
    .clk_in    (ref_lf),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lf_branch)
  );

  clock_test_mux u_bus_test_mux (
    .clk_in    (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (bus_clk)
  );

  clock_test_mux u_core_test_mux (
    .clk_in    (mux_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  // ==========================================================================
  // Live clock select
  // ==========================================================================

  // The select is reset only when both resets are low together, so that a
  // reset of one domain alone never moves the core clock.
  logic power_on_n;
  logic select_rst_n;

  assign power_on_n = rst_n | hresetn;

  reset_sync u_select_reset (
    .clk       (bus_clk),
    .rst_n_in  (power_on_n),
    .rst_n_out (select_rst_n)
  );

  assign select_ready = select_rst_n;

  always_ff @(posedge bus_clk or negedge select_rst_n) begin
    if (!select_rst_n) begin
      live_lf <= 1'b0;
    end else if (mode_write) begin
      live_lf <= mode_lf_wdata;
    end
  end

  // ==========================================================================
  // Glitch-free mux
  // ==========================================================================

  // The HF chain holds the inverse of its enable, so HF is selected with
  // both chains at zero. Both resets together clear only the live select,
  // and the chains then switch to HF through the handshake, like a MODE
  // write. Their power-on state resolves in the same way within two cycles
  // of each reference while the resets are held.
  logic hf_off;
  logic hf_enable;
  logic lf_enable;

  clock_mux_sync u_hf_sync (
    .clk (hf_branch),
    .d   (live_lf | lf_enable),
    .q   (hf_off)
  );

  clock_mux_sync u_lf_sync (
    .clk (lf_branch),
    .d   (live_lf & hf_off),
    .q   (lf_enable)
  );

  assign hf_enable = !hf_off;

  // The references reach the NAND pair directly, to keep the branch test
  // muxes out of the core insertion. The enables still change only while the
  // reference is low, because each branch lags its reference.
  clock_nand_mux u_core_mux (
    .clk_a   (ref_hf),
    .en_a    (hf_enable),
    .clk_b   (ref_lf),
    .en_b    (lf_enable),
    .clk_out (mux_clk)
  );

  // ==========================================================================
  // Switch status
  // ==========================================================================

  logic hf_off_seen;
  logic lf_enable_seen;

  sync_2ff #(.WIDTH(2)) u_enable_sync (
    .clk   (bus_clk),
    .rst_n (select_rst_n),
    .d     ({lf_enable, hf_off}),
    .q     ({lf_enable_seen, hf_off_seen})
  );

  // A switch is in progress until the selected source is seen on and the
  // other off. It reads 1 in the cycle after the select is written.
  assign switching = live_lf ? !(lf_enable_seen & hf_off_seen) : (hf_off_seen | lf_enable_seen);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

endmodule
