// ---------------------------------------------------------------------------
// clock_test_mux.sv  Scan clock mux at a domain root
// ---------------------------------------------------------------------------

module clock_test_mux (
  input  logic clk_in,
  input  logic scan_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional;
  logic functional_n;
  logic scan_n;

  sky130_fd_sc_hd__inv_2 u_mode_inv (
    .A (test_mode),
    .Y (functional)
  );

  sky130_fd_sc_hd__nand2_2 u_nand_func (
    .A (clk_in),
    .B (functional),
    .Y (functional_n)
  );

  sky130_fd_sc_hd__nand2_2 u_nand_scan (
    .A (scan_clk),
    .B (test_mode),
    .Y (scan_n)
  );

  sky130_fd_sc_hd__nand2_4 u_nand_out (
    .A (functional_n),
    .B (scan_n),
    .Y (clk_out)
  );

endmodule
