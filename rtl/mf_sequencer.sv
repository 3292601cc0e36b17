// ---------------------------------------------------------------------------
// mf_sequencer.sv  Matched-filter schedule, history access and lane control
// ---------------------------------------------------------------------------

module mf_sequencer #(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         mode_lf,

  // sample sets
  input  logic                         set_ready,
  input  logic [1:0]                   set_ping,
  input  logic [16*24-1:0]             set_data,
  output logic                         set_take,
  input  logic                         focus_ready,

  // history banks
  output logic                         hist_cs,
  output logic                         hist_we,
  output logic [8:0]                   hist_addr,
  output logic [LANES*32-1:0]          hist_wdata,

  // tap read
  output logic                         tap_rd,
  output logic [7:0]                   tap_rd_addr,

  // lanes
  output logic                         lane_en,
  output logic                         lane_valid,
  output logic                         lane_clear,

  // period and results
  output logic                         period_start,
  output logic [1:0]                   period_ping,
  output logic                         period_done,
  output logic                         result_valid,
  output logic                         result_code,
  output logic [$clog2(16/LANES)-1:0]  result_slot,
  output logic                         mac_cycles_valid,
  output logic [10:0]                  mac_cycles,
  output logic                         busy
);

  localparam int SLOTS       = 16 / LANES;
  localparam int SLOT_BITS   = $clog2(SLOTS);
  localparam int WORD_BITS   = 9 - SLOT_BITS;
  localparam int HF_TAPS     = 14 * LANES;
  localparam int LF_TAPS     = 30 * LANES;

  // A tap counted in cycle x is read from its bank in cycle x + 1 and from
  // the history in x + 2. Both words reach the lane ports in x + 4, and the
  // accumulator holds the tap's term from x + 8.
  localparam int LANE_STAGE   = 4;
  localparam int RESULT_STAGE = 8;

  // ==========================================================================
  // Period state
  // ==========================================================================

  typedef enum logic [1:0] {
    CLEARING,
    WAITING,
    WRITING,
    ISSUING
  } state_t;

  state_t                state;
  logic [8:0]            clear_addr;
  logic [SLOT_BITS-1:0]  write_slot;
  logic [WORD_BITS-1:0]  write_word;
  logic [SLOT_BITS-1:0]  slot;
  logic                  code;
  logic [6:0]            tap;
  logic [6:0]            tap_last;
  logic                  group_end;
  logic                  period_end;
  logic                  first_issue;
  logic                  last_write;
  logic                  issue;
  logic                  start;
  logic [RESULT_STAGE:1] issue_pipe;

  assign tap_last    = mode_lf ? 7'(LF_TAPS - 1) : 7'(HF_TAPS - 1);
  assign group_end   = tap == tap_last;
  assign period_end  = group_end & code & (slot == SLOT_BITS'(SLOTS - 1));
  assign first_issue = (tap == 7'd0) & ~code & (slot == '0);
  assign last_write  = (state == WRITING) & (write_slot == SLOT_BITS'(SLOTS - 1));

  // The first tap read overlaps the last history write, which is safe
  // because the two go to different memories.
  assign issue = (state == ISSUING) | last_write;

  // A new period also waits until the last accumulate of the previous one
  // has left the lanes.
  assign start = (state == WAITING) & set_ready & focus_ready & ~(|issue_pipe);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= CLEARING;
      clear_addr <= 9'd0;
      write_slot <= '0;
    end else begin
      case (state)
        CLEARING: begin
          clear_addr <= clear_addr + 9'd1;
          if (clear_addr == 9'd511) begin
            state <= WAITING;
          end
        end

        WAITING: begin
          write_slot <= '0;
          if (start) begin
            state <= WRITING;
          end
        end

        WRITING: begin
          write_slot <= write_slot + 1'b1;
          if (last_write) begin
            state <= ISSUING;
          end
        end

        ISSUING: begin
          if (period_end) begin
            state <= WAITING;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_start <= 1'b0;
      period_ping  <= 2'b00;
    end else begin
      period_start <= start;
      if (start) begin
        period_ping <= set_ping;
      end
    end
  end

  assign set_take = period_start;

  // ==========================================================================
  // Tap issue
  // ==========================================================================

  // slot, then code, then tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      code <= 1'b0;
      tap  <= 7'd0;
    end else if (issue) begin
      if (group_end) begin
        tap  <= 7'd0;
        code <= ~code;
        if (code) begin
          slot <= slot + 1'b1;
        end
      end else begin
        tap <= tap + 7'd1;
      end
    end
  end

  // sample n lives at word n mod 2^WORD_BITS of its slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= '0;
    end else if (issue && period_end) begin
      write_word <= write_word + 1'b1;
    end
  end

  logic [8:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_rd_addr <= 8'd0;
      read_addr   <= 9'd0;
    end else if (issue) begin
      tap_rd_addr <= {code, tap};
      read_addr   <= {slot, write_word - tap[WORD_BITS-1:0]};
    end
  end

  assign tap_rd = issue_pipe[1];

  // ==========================================================================
  // History access
  // ==========================================================================

  // Every bank takes channel bank * SLOTS + write_slot of the set.
  logic [LANES*32-1:0] write_data;

  for (genvar bank = 0; bank < LANES; bank++) begin : g_write_data
    assign write_data[bank*32 +: 32] = {8'd0, set_data[(bank*SLOTS + int'(write_slot))*24 +: 24]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_cs   <= 1'b0;
      hist_we   <= 1'b0;
      hist_addr <= 9'd0;
    end else begin
      case (state)
        CLEARING: begin
          hist_cs   <= 1'b1;
          hist_we   <= 1'b1;
          hist_addr <= clear_addr;
        end

        WRITING: begin
          hist_cs   <= 1'b1;
          hist_we   <= 1'b1;
          hist_addr <= {write_slot, write_word};
        end

        default: begin
          hist_cs <= issue_pipe[1];
          hist_we <= 1'b0;
          if (issue_pipe[1]) begin
            hist_addr <= read_addr;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLEARING) begin
      hist_wdata <= '0;
    end else if (state == WRITING) begin
      hist_wdata <= write_data;
    end
  end

  // ==========================================================================
  // Lane control and results
  // ==========================================================================

  logic [LANE_STAGE:1]   clear_pipe;
  logic [RESULT_STAGE:1] group_end_pipe;
  logic [RESULT_STAGE:1] period_end_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pipe      <= '0;
      clear_pipe      <= '0;
      group_end_pipe  <= '0;
      period_end_pipe <= '0;
    end else begin
      issue_pipe      <= {issue_pipe[RESULT_STAGE-1:1], issue};
      clear_pipe      <= {clear_pipe[LANE_STAGE-1:1], issue & (tap == 7'd0)};
      group_end_pipe  <= {group_end_pipe[RESULT_STAGE-1:1], issue & group_end};
      period_end_pipe <= {period_end_pipe[RESULT_STAGE-1:1], issue & period_end};
    end
  end

  assign lane_valid   = issue_pipe[LANE_STAGE];
  assign lane_clear   = clear_pipe[LANE_STAGE];
  assign result_valid = group_end_pipe[RESULT_STAGE];
  assign period_done  = period_end_pipe[RESULT_STAGE];

  // Lane registers load at the edges that end cycles x + 4 to x + 7. The
  // enable comes from a register to keep the clock gate input free of
  // glitches.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_en <= 1'b0;
    end else begin
      lane_en <= |issue_pipe[RESULT_STAGE-2:LANE_STAGE-1];
    end
  end

  // results leave in issue order, code within slot
  logic [SLOT_BITS:0] result_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_group <= '0;
    end else if (period_start) begin
      result_group <= '0;
    end else if (result_valid) begin
      result_group <= result_group + 1'b1;
    end
  end

  assign result_code = result_group[0];
  assign result_slot = result_group[SLOT_BITS:1];

  // ==========================================================================
  // Tap-issue span
  // ==========================================================================

  logic [10:0] span;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span             <= 11'd0;
      mac_cycles_valid <= 1'b0;
    end else begin
      if (issue) begin
        span <= first_issue ? 11'd1 : span + 11'd1;
      end
      mac_cycles_valid <= issue & period_end;
    end
  end

  assign mac_cycles = span;

  assign busy = (state == WRITING) | (state == ISSUING) | (|issue_pipe);

  // ==========================================================================
  // Assertion
  // ==========================================================================

  // last accumulate of a period before the next first tap read
  a_drained_before_issue : assert property (
    @(posedge clk)
    (issue && first_issue) |-> !(|issue_pipe[RESULT_STAGE-1:1])
  );

endmodule
