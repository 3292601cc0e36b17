// ---------------------------------------------------------------------------
// delay_writer.sv  Filter output scaling and delay bank ports
// ---------------------------------------------------------------------------

module delay_writer #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [3:0]                    scale_shift,
  input  logic [4:0]                    cell_index,

  // filter outputs
  input  logic                          result_valid,
  input  logic                          result_code,
  input  logic [$clog2(16 / LANES)-1:0] result_slot,
  input  logic [LANES*30-1:0]           result_i,
  input  logic [LANES*30-1:0]           result_q,

  // focusing reads
  input  logic                          read_en,
  input  logic [8:0]                    read_addr_even,
  input  logic [8:0]                    read_addr_odd,

  output logic                          clearing,
  output logic                          pending,

  // delay banks
  output logic                          delay_even_cs,
  output logic                          delay_even_we,
  output logic [8:0]                    delay_even_addr,
  output logic [31:0]                   delay_even_wdata,
  output logic                          delay_odd_cs,
  output logic                          delay_odd_we,
  output logic [8:0]                    delay_odd_addr,
  output logic [31:0]                   delay_odd_wdata
);

  localparam int SLOT_BITS = $clog2(16 / LANES);
  localparam int LANE_BITS = $clog2(LANES);

  function automatic logic [15:0] sat16(input logic signed [30:0] value);
    if (value > 31'sd32767) begin
      return 16'h7fff;
    end
    if (value < -31'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // ==========================================================================
  // Bank clear after reset
  // ==========================================================================

  logic [8:0] clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clear_addr <= clear_addr + 9'd1;
      if (clear_addr == 9'd511) begin
        clearing <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Result capture
  // ==========================================================================

  logic [LANES*30-1:0]  hold_i;
  logic [LANES*30-1:0]  hold_q;
  logic                 hold_code;
  logic [SLOT_BITS-1:0] hold_slot;
  logic                 hold_valid;
  logic [LANE_BITS-1:0] hold_lane;
  logic                 scaled_load;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      hold_i    <= result_i;
      hold_q    <= result_q;
      hold_code <= result_code;
      hold_slot <= result_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_lane  <= '0;
    end else if (result_valid) begin
      hold_valid <= 1'b1;
      hold_lane  <= '0;
    end else if (scaled_load) begin
      hold_lane <= hold_lane + 1'b1;
      if (hold_lane == LANE_BITS'(LANES - 1)) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Scaling
  // ==========================================================================

  // The rounding shift is split over two stages. The first shifts 2y right
  // by the scale and the second adds one and halves, which equals
  // floor((y + 2^(s-1)) / 2^s) for s > 0 and gives y itself for s = 0.
  logic signed [29:0] lane_i;
  logic signed [29:0] lane_q;
  logic signed [30:0] shifted_i;
  logic signed [30:0] shifted_q;

  assign lane_i   = hold_i[hold_lane*30 +: 30];
  assign lane_q   = hold_q[hold_lane*30 +: 30];
  assign shifted_i = $signed({lane_i, 1'b0}) >>> scale_shift;
  assign shifted_q = $signed({lane_q, 1'b0}) >>> scale_shift;

  logic               scaled_valid;
  logic signed [30:0] scaled_i;
  logic signed [30:0] scaled_q;
  logic               scaled_code;
  logic [3:0]         scaled_channel;
  logic               write_grant;

  assign write_grant = scaled_valid & ~read_en & ~clearing;
  assign scaled_load = hold_valid & (~scaled_valid | write_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (scaled_load) begin
      scaled_valid <= 1'b1;
    end else if (write_grant) begin
      scaled_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_load) begin
      scaled_i       <= shifted_i;
      scaled_q       <= shifted_q;
      scaled_code    <= hold_code;
      scaled_channel <= {hold_lane, hold_slot};
    end
  end

  logic signed [30:0] rounded_i;
  logic signed [30:0] rounded_q;
  logic [31:0]        write_word;
  logic [8:0]         write_addr;

  assign rounded_i  = (scaled_i + 31'sd1) >>> 1;
  assign rounded_q  = (scaled_q + 31'sd1) >>> 1;
  assign write_word = {sat16(rounded_q), sat16(rounded_i)};
  assign write_addr = {scaled_code, scaled_channel, cell_index[4:1]};

  assign pending = hold_valid | scaled_valid;

  // ==========================================================================
  // Bank ports
  // ==========================================================================

  // Focusing reads take both banks, so a write waits for a cycle without one.
  logic write_even;
  logic write_odd;
  logic access_even;
  logic access_odd;

  assign write_even  = write_grant & ~cell_index[0];
  assign write_odd   = write_grant & cell_index[0];
  assign access_even = clearing | read_en | write_even;
  assign access_odd  = clearing | read_en | write_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_even_cs <= 1'b0;
      delay_even_we <= 1'b0;
      delay_odd_cs  <= 1'b0;
      delay_odd_we  <= 1'b0;
    end else begin
      delay_even_cs <= access_even;
      delay_even_we <= clearing | write_even;
      delay_odd_cs  <= access_odd;
      delay_odd_we  <= clearing | write_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (access_even) begin
      delay_even_addr  <= clearing ? clear_addr : (read_en ? read_addr_even : write_addr);
      delay_even_wdata <= clearing ? 32'd0 : write_word;
    end
    if (access_odd) begin
      delay_odd_addr  <= clearing ? clear_addr : (read_en ? read_addr_odd : write_addr);
      delay_odd_wdata <= clearing ? 32'd0 : write_word;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) result_valid |-> !hold_valid)
    else $error("filter results arrived while the previous set was held");

endmodule
