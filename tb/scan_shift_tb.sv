// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift through all eight scan chains
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int  CHAINS      = 8;
  localparam real SCAN_PERIOD = 40.0;
  localparam real HF_PERIOD   = 12.207;
  localparam real LF_PERIOD   = 13.020;
  localparam real BUS_PERIOD  = 20.0;

  // scan_in changes 10 ns after the rising scan_clk edge and scan_out is
  // taken 10 ns before the next one, the tester budgets of mode shift
  localparam real DRIVE_AT  = 10.0;
  localparam real SAMPLE_AT = 30.0;

  int    seed        = 1;
  int    lengths [CHAINS];
  string netlist     = "not given";
  string cell_models = "not given";

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        ref_hf   = 0;
  logic        ref_lf   = 0;
  logic        hclk     = 0;
  logic        scan_clk = 0;
  logic [7:0]  scan_in  = '0;
  logic [7:0]  scan_out;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        s_axis_tready;
  logic [31:0] beam_data;
  logic [1:0]  beam_index;
  logic        beam_valid;

  // Test mode and shift from the start. Both resets stay released, as the
  // tester holds them while it shifts.
  umpqua_rlp dut (
    .ref_hf        (ref_hf),
    .ref_lf        (ref_lf),
    .rst_n         (1'b1),
    .s_axis_tdata  (32'h0),
    .s_axis_tuser  (6'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .beam_data     (beam_data),
    .beam_index    (beam_index),
    .beam_valid    (beam_valid),
    .beam_ready    (1'b0),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_clk      (scan_clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Functional clocks
  // ==========================================================================

  function automatic real uniform(inout int state);
    int unsigned draw;
    draw = $random(state);
    return draw / 4294967296.0;
  endfunction

  // The references and hclk run at their own periods from random phases.
  // In test mode the test muxes must keep them off every domain root.
  initial begin : hf_source
    int state;
    state = seed * 5 + 1;
    #(uniform(state) * HF_PERIOD);
    forever begin
      ref_hf = 1;
      #(HF_PERIOD / 2.0);
      ref_hf = 0;
      #(HF_PERIOD / 2.0);
    end
  end

  initial begin : lf_source
    int state;
    state = seed * 5 + 2;
    #(uniform(state) * LF_PERIOD);
    forever begin
      ref_lf = 1;
      #(LF_PERIOD / 2.0);
      ref_lf = 0;
      #(LF_PERIOD / 2.0);
    end
  end

  initial begin : bus_clock
    int state;
    state = seed * 5 + 3;
    #(uniform(state) * BUS_PERIOD);
    forever begin
      hclk = 1;
      #(BUS_PERIOD / 2.0);
      hclk = 0;
      #(BUS_PERIOD / 2.0);
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets a walking one, a single 1 followed by zeros for the
  // longest chain, then random bits for as long again. Bit c of a chain
  // enters in cycle c and must leave in cycle c + length, exactly.
  bit      pattern [CHAINS][$];
  int      longest     = 0;
  int      cycles      = 0;
  int      checked [CHAINS];
  int      mismatches [CHAINS];
  int      unknowns [CHAINS];
  int      first_one [CHAINS];
  int      errors      = 0;

  // Bit mismatches are printed up to a limit, chain faults always
  function automatic void fail(string message, bit chain_fault = 0);
    errors++;
    if (errors <= 40 || chain_fault)
      $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic report();
    int    total;
    string seen;
    total = 0;
    $display("SCAN netlist          %s", netlist);
    $display("SCAN cell models      %s", cell_models);
    $display("SCAN seed             %0d", seed);
    $display("SCAN shift cycles     %0d at %0.1f ns", cycles, SCAN_PERIOD);
    for (int k = 0; k < CHAINS; k++) begin
      seen = (first_one[k] < 0) ? "never" : $sformatf("after %0d cycles", first_one[k]);
      $display("SCAN chain %0d length %0d walking one %s, bits checked %0d, mismatches %0d, unknown %0d",
               k, lengths[k], seen, checked[k], mismatches[k], unknowns[k]);
      total += checked[k];
    end
    $display("SCAN bits checked     %0d", total);
    $display("SCAN errors           %0d", errors);
  endtask

  initial begin : shift
    int          state;
    int          pattern_bits;
    logic        observed;
    bit          expected;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("netlist=%s", netlist));
    void'($value$plusargs("cells=%s", cell_models));
    for (int k = 0; k < CHAINS; k++) begin
      lengths[k] = 0;
      void'($value$plusargs($sformatf("length%0d=%%d", k), lengths[k]));
      if (lengths[k] <= 0)
        fail($sformatf("no length given for chain %0d", k));
      longest      = (lengths[k] > longest) ? lengths[k] : longest;
      first_one[k] = -1;
    end
    if (errors > 0) begin
      report();
      $error("scan shift has no chain lengths");
      $display("SCAN FAIL");
      $finish;
    end

    state        = seed * 5 + 4;
    pattern_bits = 2 * (longest + 1);
    for (int k = 0; k < CHAINS; k++) begin
      pattern[k].push_back(1'b1);
      repeat (longest)
        pattern[k].push_back(1'b0);
      while (pattern[k].size() < pattern_bits)
        pattern[k].push_back(uniform(state) >= 0.5);
    end

    // scan_clk rises at the start of each cycle
    #(SCAN_PERIOD / 2.0);
    for (int c = 0; c < pattern_bits + longest; c++) begin
      scan_clk = 1;
      #(DRIVE_AT);
      for (int k = 0; k < CHAINS; k++)
        scan_in[k] = (c < pattern_bits) ? pattern[k][c] : 1'b0;
      #(SCAN_PERIOD / 2.0 - DRIVE_AT);
      scan_clk = 0;
      #(SAMPLE_AT - SCAN_PERIOD / 2.0);

      for (int k = 0; k < CHAINS; k++) begin
        observed = scan_out[k];
        if (observed === 1'b1 && first_one[k] < 0 && c < longest + lengths[k])
          first_one[k] = c;
        if (c < lengths[k] || c - lengths[k] >= pattern_bits)
          continue;
        expected = pattern[k][c - lengths[k]];
        checked[k]++;
        if (observed !== expected) begin
          mismatches[k]++;
          if ($isunknown(observed))
            unknowns[k]++;
          fail($sformatf("scan_out[%0d] is %b in cycle %0d, expected %b, bit %0d of the pattern",
                         k, observed, c, expected, c - lengths[k]));
        end
      end
      #(SCAN_PERIOD - SAMPLE_AT);
      cycles++;
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (first_one[k] < 0)
        fail($sformatf("chain %0d: walking one never seen, length %0d expected", k, lengths[k]), 1);
      else if (first_one[k] != lengths[k])
        fail($sformatf("chain %0d: walking one after %0d cycles, length %0d expected", k, first_one[k], lengths[k]), 1);
      if (checked[k] != pattern_bits)
        fail($sformatf("chain %0d: %0d bits checked of %0d", k, checked[k], pattern_bits), 1);
    end

    report();
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("scan shift failed with %0d errors", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
