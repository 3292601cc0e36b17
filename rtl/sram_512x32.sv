// ---------------------------------------------------------------------------
// sram_512x32.sv  512x32 SRAM on port 0 with read register
// ---------------------------------------------------------------------------

module sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        macro_clk;
  logic [31:0] macro_dout;
  logic        read_pending;

  clock_gate u_clock_gate (
    .clk     (clk),
    .en      (cs),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  // Port 1 faces away from the logic and is tied inactive.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (macro_clk),
    .csb0   (!cs),
    .web0   (!we),
    .wmask0 (4'hF),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // Read capture
  always_ff @(posedge clk) begin
    read_pending <= cs & !we;
  end

  // The macro drives dout0 after the falling edge, so it is taken at the
  // next rising edge and held until the next read.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
