// ---------------------------------------------------------------------------
// beam_out_tb.f  Sources of the beam output FIFO testbench
// ---------------------------------------------------------------------------

// The bench comes first, so its timescale carries over to the RTL
tests/beam_out/beam_out_tb.sv
rtl/beam_out.sv
