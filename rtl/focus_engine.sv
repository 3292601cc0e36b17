// ---------------------------------------------------------------------------
// focus_engine.sv  Interpolate, rotate, weight and sum elements
// ---------------------------------------------------------------------------

module focus_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  cell_index,

  // element state
  input  logic        element_valid,
  input  logic [4:0]  element_index,
  input  logic [12:0] element_delay,
  input  logic [7:0]  element_phase,
  input  logic [9:0]  element_weight,
  input  logic        element_enable,

  // delay bank reads
  output logic        read_en,
  output logic [8:0]  read_addr_even,
  output logic [8:0]  read_addr_odd,
  input  logic [31:0] delay_even_rdata,
  input  logic [31:0] delay_odd_rdata,

  // beam words
  output logic        word_valid,
  output logic [1:0]  word_index,
  output logic [31:0] word_data,
  output logic        busy
);

  // Stages after the read issue. The bank data arrive in stage 3.
  localparam int STAGES = 10;

  function automatic logic [15:0] sat16(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return 16'h7fff;
    end
    if (value < -21'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Samples x0 = d[n - i] and x1 = d[n - i - 1] lie in different banks. The
  // even one is always in word x0[4:1], and the odd one a word lower when x0
  // is even.
  logic [4:0] sample_x0;
  logic [3:0] slot_even;
  logic [3:0] slot_odd;

  assign sample_x0 = cell_index - element_delay[12:8];
  assign slot_even = sample_x0[4:1];
  assign slot_odd  = sample_x0[4:1] - {3'd0, ~sample_x0[0]};

  // Elements that add nothing are not read.
  assign read_en        = element_valid & element_enable;
  assign read_addr_even = {element_index, slot_even};
  assign read_addr_odd  = {element_index, slot_odd};

  // ==========================================================================
  // Stage control
  // ==========================================================================

  // Pipeline arrays are indexed by stage number, so entry 0 is unused
  logic       stage_valid  [0:STAGES];
  logic       stage_enable [0:STAGES];
  logic [4:0] stage_index  [0:STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s]  <= 1'b0;
        stage_enable[s] <= 1'b0;
      end
    end else begin
      stage_valid[1]  <= element_valid;
      stage_enable[1] <= element_valid & element_enable;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s]  <= stage_valid[s-1];
        stage_enable[s] <= stage_enable[s-1];
      end
    end
  end

  // Every data register below loads only when the element that it takes is
  // valid, so that its clock gate stays closed in the idle cycles of the
  // range cell. A stage that holds is never read, because stage_valid
  // guards every use of its contents.
  always_ff @(posedge clk) begin
    if (element_valid) begin
      stage_index[1] <= element_index;
    end
    for (int s = 2; s <= STAGES; s++) begin
      if (stage_valid[s-1]) begin
        stage_index[s] <= stage_index[s-1];
      end
    end
  end

  // Fraction, phase and weight until their use
  logic [7:0] fraction [0:4];
  logic [7:0] phase    [0:5];
  logic [9:0] weight   [0:8];
  logic       x0_odd   [0:3];

  always_ff @(posedge clk) begin
    if (element_valid) begin
      fraction[1] <= element_delay[7:0];
      phase[1]    <= element_phase;
      weight[1]   <= element_weight;
      x0_odd[1]   <= sample_x0[0];
    end
    for (int s = 2; s <= 4; s++) begin
      if (stage_valid[s-1]) begin
        fraction[s] <= fraction[s-1];
      end
    end
    for (int s = 2; s <= 5; s++) begin
      if (stage_valid[s-1]) begin
        phase[s] <= phase[s-1];
      end
    end
    for (int s = 2; s <= 8; s++) begin
      if (stage_valid[s-1]) begin
        weight[s] <= weight[s-1];
      end
    end
    for (int s = 2; s <= 3; s++) begin
      if (stage_valid[s-1]) begin
        x0_odd[s] <= x0_odd[s-1];
      end
    end
  end

  // ==========================================================================
  // Interpolation
  // ==========================================================================

  logic [31:0]        word_x0;
  logic [31:0]        word_x1;
  logic signed [15:0] x0_i;
  logic signed [15:0] x0_q;
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;

  assign word_x0 = x0_odd[3] ? delay_odd_rdata : delay_even_rdata;
  assign word_x1 = x0_odd[3] ? delay_even_rdata : delay_odd_rdata;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      x0_i   <= word_x0[15:0];
      x0_q   <= word_x0[31:16];
      diff_i <= $signed({word_x1[15], word_x1[15:0]}) - $signed({word_x0[15], word_x0[15:0]});
      diff_q <= $signed({word_x1[31], word_x1[31:16]}) - $signed({word_x0[31], word_x0[31:16]});
    end
  end

  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [25:0] slope_i;
  logic signed [25:0] slope_q;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      base_i  <= x0_i;
      base_q  <= x0_q;
      slope_i <= diff_i * $signed({1'b0, fraction[4]});
      slope_q <= diff_q * $signed({1'b0, fraction[4]});
    end
  end

  // The sum lies between x0 and x1 and needs no more than 16 bits.
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;
  logic signed [9:0]  table_cosine;
  logic signed [9:0]  table_sine;
  logic signed [9:0]  cosine;
  logic signed [9:0]  sine;

  assign sum_i = base_i + 16'(slope_i >>> 8);
  assign sum_q = base_q + 16'(slope_q >>> 8);

  rotation_table u_rotation_table (
    .angle  (phase[5]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      value_i <= sum_i;
      value_q <= sum_q;
      cosine  <= table_cosine;
      sine    <= table_sine;
    end
  end

  // ==========================================================================
  // Rotation
  // ==========================================================================

  logic signed [25:0] product_ic;
  logic signed [25:0] product_qs;
  logic signed [25:0] product_is;
  logic signed [25:0] product_qc;

  always_ff @(posedge clk) begin
    if (stage_valid[6]) begin
      product_ic <= value_i * cosine;
      product_qs <= value_q * sine;
      product_is <= value_i * sine;
      product_qc <= value_q * cosine;
    end
  end

  logic signed [26:0] cross_i;
  logic signed [26:0] cross_q;
  logic signed [16:0] rotated_i;
  logic signed [16:0] rotated_q;

  assign cross_i = 27'(product_ic) - 27'(product_qs);
  assign cross_q = 27'(product_is) + 27'(product_qc);

  always_ff @(posedge clk) begin
    if (stage_valid[7]) begin
      rotated_i <= 17'(cross_i >>> 9);
      rotated_q <= 17'(cross_q >>> 9);
    end
  end

  // ==========================================================================
  // Weighting and beam sums
  // ==========================================================================

  logic signed [27:0] weighted_i;
  logic signed [27:0] weighted_q;

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      weighted_i <= rotated_i * $signed({1'b0, weight[8]});
      weighted_q <= rotated_q * $signed({1'b0, weight[8]});
    end
  end

  // The eight elements of a beam come in a row and share one sum.
  logic signed [20:0] term_i;
  logic signed [20:0] term_q;
  logic signed [20:0] beam_i;
  logic signed [20:0] beam_q;

  assign term_i = stage_enable[9] ? 21'(weighted_i >>> 9) : 21'sd0;
  assign term_q = stage_enable[9] ? 21'(weighted_q >>> 9) : 21'sd0;

  always_ff @(posedge clk) begin
    if (stage_valid[9]) begin
      if (stage_index[9][2:0] == 3'd0) begin
        beam_i <= term_i;
        beam_q <= term_q;
      end else begin
        beam_i <= beam_i + term_i;
        beam_q <= beam_q + term_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= stage_valid[STAGES] && stage_index[STAGES][2:0] == 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES]) begin
      word_index <= stage_index[STAGES][4:3];
      word_data  <= {sat16(beam_q), sat16(beam_i)};
    end
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  always_comb begin
    busy = word_valid;
    for (int s = 1; s <= STAGES; s++) begin
      busy = busy | stage_valid[s];
    end
  end

endmodule
