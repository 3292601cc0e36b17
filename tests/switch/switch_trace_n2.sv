// ---------------------------------------------------------------------------
// switch_trace_n2.sv  Core reset and a delay writer register on N2
// ---------------------------------------------------------------------------

// The names are those of the routed netlist of layout N2. The register
// takes its data from logic that the core reset clears, so a reset that
// asserts shortly before a core clock edge changes its data pin inside the
// setup window. Events are printed for 4 ns after each assertion.
module switch_trace;

  wire rst_n      = switch_tb.rst_n;
  wire core_reset = switch_tb.dut.\u_clock_root.u_core_reset.second$_DFF_PN0_ .Q;
  wire data       = switch_tb.dut.\u_beamformer.u_delay_writer.delay_even_wdata[4]$_DFFE_PP_ .D;
  wire clock      = switch_tb.dut.\u_beamformer.u_delay_writer.delay_even_wdata[4]$_DFFE_PP_ .CLK;
  wire stored     = switch_tb.dut.\u_beamformer.u_delay_writer.delay_even_wdata[4]$_DFFE_PP_ .Q;

  realtime asserted_at = -1.0;

  function automatic bit watching();
    return asserted_at >= 0.0 && $realtime - asserted_at <= 4.0;
  endfunction

  always @(negedge rst_n) begin
    asserted_at = $realtime;
    $display("TRACE %0.4f ns rst_n falls", $realtime);
  end

  always @(core_reset)
    if (watching())
      $display("TRACE %0.4f ns core reset synchronizer output %b", $realtime, core_reset);

  always @(data)
    if (watching())
      $display("TRACE %0.4f ns delay_even_wdata[4] D %b", $realtime, data);

  always @(posedge clock)
    if (watching())
      $display("TRACE %0.4f ns delay_even_wdata[4] clock rises, Q %b before the edge", $realtime, stored);

endmodule
