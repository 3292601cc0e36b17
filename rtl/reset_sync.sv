// ---------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with test bypass
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= 1'b1;
      second <= first;
    end
  end

  // The test-mode bypass (the pin drives the reset directly, so that shifted
  // chain data never resets a domain) is put in with the scan flops. A reset
  // that an input can reach by logic stops synthesis from gating any clock
  // behind the registers that it clears.
  assign rst_n_out = second;

endmodule
