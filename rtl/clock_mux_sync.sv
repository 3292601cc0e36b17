// ---------------------------------------------------------------------------
// clock_mux_sync.sv  Enable synchronizer of the glitch-free clock mux
// ---------------------------------------------------------------------------

module clock_mux_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= d;
    end
  end

  // The second stage runs on the falling edge, so the enable only changes
  // while this source's clock is low.
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= first;
    end
  end

endmodule
