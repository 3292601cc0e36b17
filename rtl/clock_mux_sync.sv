// ---------------------------------------------------------------------------
// clock_mux_sync.sv  Enable synchronizer of the glitch-free clock mux
// ---------------------------------------------------------------------------

module clock_mux_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first;

  // Neither stage has a reset. An asynchronous clear would change the
  // enable while the clock is high and cut a pulse at the core root, so a
  // power-on reset reaches the enables through the live select and the
  // handshake instead.
  always_ff @(posedge clk) begin
    first <= d;
  end

  // The second stage takes the falling edge, so the enable only changes
  // while this source's clock is low. The kit has no falling-edge flop
  // without a reset, and synthesis would build one from an inverter on the
  // clock, so the cell is named here with its reset tied off.
  sky130_fd_sc_hd__dfrtn_1 u_second (
    .CLK_N   (clk),
    .D       (first),
    .RESET_B (1'b1),
    .Q       (q)
  );

endmodule
