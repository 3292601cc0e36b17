// ---------------------------------------------------------------------------
// mac_lane.sv  Complex multiply-accumulate lane
// ---------------------------------------------------------------------------

module mac_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        en,
  input  logic        valid,
  input  logic        clear,
  input  logic [23:0] sample,
  input  logic [19:0] tap,
  output logic [29:0] acc_i,
  output logic [29:0] acc_q
);

  logic gated_clk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (scan_en),
    .gclk    (gated_clk)
  );

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic               in_valid;
  logic               in_clear;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [9:0]  tap_i;
  logic signed [9:0]  tap_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_clear <= 1'b0;
    end else begin
      in_valid <= valid;
      in_clear <= clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    sample_i <= sample[11:0];
    sample_q <= sample[23:12];
    tap_i    <= tap[9:0];
    tap_q    <= tap[19:10];
  end

  // ==========================================================================
  // Products
  // ==========================================================================

  logic               product_valid;
  logic               product_clear;
  logic signed [21:0] product_ii;
  logic signed [21:0] product_qq;
  logic signed [21:0] product_iq;
  logic signed [21:0] product_qi;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_clear <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_clear <= in_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    product_ii <= sample_i * tap_i;
    product_qq <= sample_q * tap_q;
    product_iq <= sample_i * tap_q;
    product_qi <= sample_q * tap_i;
  end

  // ==========================================================================
  // Complex sum
  // ==========================================================================

  // The clear reaches 30 adder operands on each side: the I and Q
  // accumulators each have their own copy of it.
  logic               sum_valid;
  logic               sum_clear_i;
  logic               sum_clear_q;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid   <= 1'b0;
      sum_clear_i <= 1'b0;
      sum_clear_q <= 1'b0;
    end else begin
      sum_valid   <= product_valid;
      sum_clear_i <= product_clear;
      sum_clear_q <= product_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    sum_i <= product_ii - product_qq;
    sum_q <= product_iq + product_qi;
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  // Clear and add must finish in one cycle. Both operands come straight
  // from registers and the clear only selects the sum.
  logic [29:0] addend_i;
  logic [29:0] addend_q;

  assign addend_i = {{7{sum_i[22]}}, sum_i};
  assign addend_q = {{7{sum_q[22]}}, sum_q};

  always_ff @(posedge gated_clk) begin
    if (sum_valid) begin
      acc_i <= sum_clear_i ? addend_i : acc_i + addend_i;
      acc_q <= sum_clear_q ? addend_q : acc_q + addend_q;
    end
  end

endmodule
