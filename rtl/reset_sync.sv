// ---------------------------------------------------------------------------
// reset_sync.sv  Reset synchronizer with test bypass
// ---------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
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

  // In test mode the pin drives the reset directly, so that shifted chain
  // data never resets a domain.
  assign rst_n_out = test_mode ? rst_n_in : second;

endmodule
