// ---------------------------------------------------------------------------
// switch_trace_l3.sv  Reset and history gate signals on layout L3
// ---------------------------------------------------------------------------

// The names are those of the routed netlist of layout L3. The sequencer's
// history write data gate copy clockgate$_567_copy271 takes its enable
// from the inverted state[0] register, which the core reset clears.
module switch_trace;

  string vcd;

  wire rst_n       = switch_tb.rst_n;
  wire core_reset  = switch_tb.dut.\u_clock_root.u_core_reset.second$_DFF_PN0_ .Q;
  wire live_lf     = switch_tb.dut.\u_clock_root.live_lf$_DFFE_PN0P_ .Q;
  wire hf_enable   = switch_tb.dut.\u_clock_root.u_hf_sync.q$_DFF_NN0_ .Q;
  wire lf_enable   = switch_tb.dut.\u_clock_root.u_lf_sync.q$_DFF_NN0_ .Q;
  wire state_0     = switch_tb.dut.\u_mf_sequencer.state[0]$_DFFE_PN0P_ .Q;
  wire state_1     = switch_tb.dut.\u_mf_sequencer.state[1]$_DFFE_PN0P_ .Q;
  wire state_reset = switch_tb.dut.\u_mf_sequencer.state[0]$_DFFE_PN0P_ .RESET_B;
  wire gate_enable = switch_tb.dut.\clockgate$_567_copy271 .GATE;
  wire gate_clock  = switch_tb.dut.\clockgate$_567_copy271 .CLK;
  wire gated_clock = switch_tb.dut.\clockgate$_567_copy271 .GCLK;
  wire hist_cs     = switch_tb.dut.\u_mf_sequencer.hist_cs$_DFF_PN0_ .Q;
  wire sram_clock  = switch_tb.dut.\g_history[1].u_history.u_macro .clk0;
  wire sram_select = switch_tb.dut.\g_history[1].u_history.u_macro .csb0;
  wire sram_write  = switch_tb.dut.\g_history[1].u_history.u_macro .web0;

  wire [31:0] sram_data    = switch_tb.dut.\g_history[1].u_history.u_macro .din0;
  wire [8:0]  sram_address = switch_tb.dut.\g_history[1].u_history.u_macro .addr0;

  wire [7:0] wdata = {
    switch_tb.dut.\u_mf_sequencer.hist_wdata[55]$_DFFE_PP_ .Q,
    switch_tb.dut.\u_mf_sequencer.hist_wdata[54]$_DFFE_PP_ .Q,
    switch_tb.dut.\u_mf_sequencer.hist_wdata[53]$_DFFE_PP_ .Q,
    switch_tb.dut.\u_mf_sequencer.hist_wdata[52]$_DFFE_PP_ .Q,
    switch_tb.dut.\u_mf_sequencer.hist_wdata[51]$_DFFE_PP_ .Q,
    switch_tb.dut.\u_mf_sequencer.hist_wdata[50]$_DFFE_PP_ .Q,
    switch_tb.dut.\u_mf_sequencer.hist_wdata[49]$_DFFE_PP_ .Q,
    switch_tb.dut.\u_mf_sequencer.hist_wdata[48]$_DFFE_PP_ .Q
  };

  initial begin
    if (!$value$plusargs("trace_vcd=%s", vcd))
      vcd = "trace.vcd";
    $dumpfile(vcd);
    $dumpvars(0, rst_n, core_reset, live_lf, hf_enable, lf_enable, state_0, state_1, state_reset,
              gate_enable, gate_clock, gated_clock, wdata, hist_cs, sram_clock, sram_select,
              sram_write, sram_address, sram_data);
  end

  // Events
  always @(rst_n)
    $display("TRACE %12.4f ns rst_n %b", $realtime, rst_n);

  always @(core_reset)
    $display("TRACE %12.4f ns core reset synchronizer output %b", $realtime, core_reset);

  always @(live_lf)
    $display("TRACE %12.4f ns live select %s", $realtime, live_lf ? "LF" : "HF");

  always @(state_reset)
    $display("TRACE %12.4f ns state[0] RESET_B %b", $realtime, state_reset);

  // Enable changes with the clock edges on either side
  realtime last_rise;
  realtime enable_change;
  logic    enable_pending;

  initial enable_pending = 0;

  always @(posedge gate_clock) begin
    last_rise = $realtime;
    if (enable_pending) begin
      $display("TRACE %12.4f ns gate enable %b changed %0.4f ns after the clock rise before and %0.4f ns before this one, state %b%b, core reset %b",
               enable_change, gate_enable, enable_change - previous_rise, $realtime - enable_change,
               state_1, state_0, core_reset);
      enable_pending = 0;
    end
  end

  realtime previous_rise;

  always @(gate_enable) begin
    enable_change  = $realtime;
    previous_rise  = last_rise;
    enable_pending = 1;
  end

  // Gated clock and register contents for the first edges after each reset
  // assertion, and the first history writes after each release
  int edges_left;
  int writes_left;

  initial begin
    edges_left  = 0;
    writes_left = 0;
  end

  always @(negedge core_reset) begin
    edges_left = 4;
    writes_left = 0;
  end

  always @(posedge core_reset)
    writes_left = 3;

  always @(posedge gated_clock or negedge gated_clock) begin
    if (edges_left > 0) begin
      $display("TRACE %12.4f ns gated clock %b, hist_wdata[55:48] 0x%02h", $realtime, gated_clock, wdata);
      if (!gated_clock)
        edges_left--;
    end
  end

  always @(posedge gated_clock) begin
    #0.5;
    if (edges_left > 0)
      $display("TRACE %12.4f ns after the gated edge, hist_wdata[55:48] 0x%02h", $realtime, wdata);
  end

  always @(posedge sram_clock) begin
    if (writes_left > 0 && sram_select === 1'b0) begin
      $display("TRACE %12.4f ns history bank 1 %s address %0d, din0[23:16] 0x%02h, hist_wdata[55:48] 0x%02h",
               $realtime, sram_write === 1'b0 ? "write" : "read", sram_address, sram_data[23:16], wdata);
      writes_left--;
    end
  end

  always @(posedge sram_clock) begin
    if (core_reset === 1'b0 && sram_select !== 1'b1)
      $display("TRACE %12.4f ns history bank 1 selected in core reset, csb0 %b web0 %b", $realtime, sram_select, sram_write);
  end

endmodule
