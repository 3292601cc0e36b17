// ---------------------------------------------------------------------------
// beamformer.sv  Delay line, focusing and beam output
// ---------------------------------------------------------------------------

module beamformer #(
  parameter int LANES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // registers
  input  logic [3:0]                    scale_shift,
  input  logic [15:0]                   segment_cells,
  input  logic                          seed_wr,
  input  logic [7:0]                    seed_wr_addr,
  input  logic [31:0]                   seed_wr_data,

  // matched filter
  input  logic                          period_start,
  input  logic [1:0]                    period_ping,
  input  logic                          period_done,
  output logic                          focus_ready,
  input  logic                          result_valid,
  input  logic                          result_code,
  input  logic [$clog2(16 / LANES)-1:0] result_slot,
  input  logic [LANES*30-1:0]           result_i,
  input  logic [LANES*30-1:0]           result_q,

  // delay banks
  output logic                          delay_even_cs,
  output logic                          delay_even_we,
  output logic [8:0]                    delay_even_addr,
  output logic [31:0]                   delay_even_wdata,
  input  logic [31:0]                   delay_even_rdata,
  output logic                          delay_odd_cs,
  output logic                          delay_odd_we,
  output logic [8:0]                    delay_odd_addr,
  output logic [31:0]                   delay_odd_wdata,
  input  logic [31:0]                   delay_odd_rdata,

  // seeds bank
  output logic                          seeds_cs,
  output logic                          seeds_we,
  output logic [7:0]                    seeds_addr,
  output logic [31:0]                   seeds_wdata,
  input  logic [31:0]                   seeds_rdata,

  // beam output
  output logic [31:0]                   beam_data,
  output logic [1:0]                    beam_index,
  output logic                          beam_valid,
  input  logic                          beam_ready,

  // status
  output logic                          overflow_event,
  output logic                          cell_event,
  output logic                          busy
);

  // ==========================================================================
  // Period control
  // ==========================================================================

  logic       clearing;
  logic       writer_pending;
  logic       step_busy;
  logic       engine_busy;
  logic       element_valid;
  logic [4:0] element_index;
  logic [4:0] cell_index;
  logic       period_active;
  logic       done_pending;
  logic       sweep_start;
  logic       sweep_end;

  // A cell is formed once the period's last results are in the delay line
  // and its recursion step has ended.
  assign sweep_start = done_pending & ~writer_pending & ~step_busy;
  assign sweep_end   = element_valid & (element_index == 5'd31);

  // Reset to 31 so that the first period is sample 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_index    <= 5'd31;
      period_active <= 1'b0;
      done_pending  <= 1'b0;
    end else begin
      if (period_start) begin
        cell_index    <= cell_index + 5'd1;
        period_active <= 1'b1;
      end else if (sweep_end) begin
        period_active <= 1'b0;
      end
      if (period_done) begin
        done_pending <= 1'b1;
      end else if (sweep_start) begin
        done_pending <= 1'b0;
      end
    end
  end

  // The next step may start once the sweep has read every element state.
  assign focus_ready = ~clearing & ~period_active;
  assign busy        = period_active | engine_busy;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic       read_en;
  logic [8:0] read_addr_even;
  logic [8:0] read_addr_odd;

  delay_writer #(.LANES(LANES)) u_delay_writer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scale_shift      (scale_shift),
    .cell_index       (cell_index),
    .result_valid     (result_valid),
    .result_code      (result_code),
    .result_slot      (result_slot),
    .result_i         (result_i),
    .result_q         (result_q),
    .read_en          (read_en),
    .read_addr_even   (read_addr_even),
    .read_addr_odd    (read_addr_odd),
    .clearing         (clearing),
    .pending          (writer_pending),
    .delay_even_cs    (delay_even_cs),
    .delay_even_we    (delay_even_we),
    .delay_even_addr  (delay_even_addr),
    .delay_even_wdata (delay_even_wdata),
    .delay_odd_cs     (delay_odd_cs),
    .delay_odd_we     (delay_odd_we),
    .delay_odd_addr   (delay_odd_addr),
    .delay_odd_wdata  (delay_odd_wdata)
  );

  logic [12:0] element_delay;
  logic [7:0]  element_phase;
  logic [9:0]  element_weight;
  logic        element_enable;

  focus_recursion u_focus_recursion (
    .clk            (clk),
    .rst_n          (rst_n),
    .segment_cells  (segment_cells),
    .seed_wr        (seed_wr),
    .seed_wr_addr   (seed_wr_addr),
    .seed_wr_data   (seed_wr_data),
    .period_start   (period_start),
    .period_ping    (period_ping),
    .step_busy      (step_busy),
    .sweep_start    (sweep_start),
    .element_valid  (element_valid),
    .element_index  (element_index),
    .element_delay  (element_delay),
    .element_phase  (element_phase),
    .element_weight (element_weight),
    .element_enable (element_enable),
    .seeds_cs       (seeds_cs),
    .seeds_we       (seeds_we),
    .seeds_addr     (seeds_addr),
    .seeds_wdata    (seeds_wdata),
    .seeds_rdata    (seeds_rdata)
  );

  logic        word_valid;
  logic [1:0]  word_index;
  logic [31:0] word_data;

  focus_engine u_focus_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .cell_index       (cell_index),
    .element_valid    (element_valid),
    .element_index    (element_index),
    .element_delay    (element_delay),
    .element_phase    (element_phase),
    .element_weight   (element_weight),
    .element_enable   (element_enable),
    .read_en          (read_en),
    .read_addr_even   (read_addr_even),
    .read_addr_odd    (read_addr_odd),
    .delay_even_rdata (delay_even_rdata),
    .delay_odd_rdata  (delay_odd_rdata),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_data        (word_data),
    .busy             (engine_busy)
  );

  beam_out u_beam_out (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .word_data      (word_data),
    .beam_data      (beam_data),
    .beam_index     (beam_index),
    .beam_valid     (beam_valid),
    .beam_ready     (beam_ready),
    .overflow_event (overflow_event),
    .cell_event     (cell_event)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) period_start |-> focus_ready)
    else $error("period_start while focus_ready is low");

endmodule
