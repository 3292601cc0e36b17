// ---------------------------------------------------------------------------
// clock_nand_mux.sv  NAND-pair clock mux with enables
// ---------------------------------------------------------------------------

module clock_nand_mux (
  input  logic clk_a,
  input  logic en_a,
  input  logic clk_b,
  input  logic en_b,
  output logic clk_out
);

  logic gated_a_n;
  logic gated_b_n;

  sky130_fd_sc_hd__nand2_2 u_nand_a (
    .A (clk_a),
    .B (en_a),
    .Y (gated_a_n)
  );

  sky130_fd_sc_hd__nand2_2 u_nand_b (
    .A (clk_b),
    .B (en_b),
    .Y (gated_b_n)
  );

  sky130_fd_sc_hd__nand2_4 u_nand_out (
    .A (gated_a_n),
    .B (gated_b_n),
    .Y (clk_out)
  );

endmodule
