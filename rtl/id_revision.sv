// ---------------------------------------------------------------------------
// id_revision.sv  Metal-programmable revision field of ID
// ---------------------------------------------------------------------------

module id_revision (
  output logic [7:0] revision
);

  localparam logic [7:0] REVISION = 8'h02;

  // One tie cell per bit, so that a metal change can move any bit from one
  // output of its cell to the other
  for (genvar index = 0; index < 8; index++) begin : g_bit
    logic high;
    logic low;

    sky130_fd_sc_hd__conb_1 u_tie (
      .HI (high),
      .LO (low)
    );

    assign revision[index] = REVISION[index] ? high : low;
  end

endmodule
