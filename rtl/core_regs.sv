// ---------------------------------------------------------------------------
// core_regs.sv  Core-domain registers, counters and sticky status
// ---------------------------------------------------------------------------

module core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:2] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  input  logic        live_lf,
  output logic        run,
  output logic        mode_lf,
  output logic [3:0]  scale_shift,
  output logic [15:0] segment_cells,
  output logic        tap_wr,
  output logic [7:0]  tap_wr_addr,
  output logic [19:0] tap_wr_data,
  output logic        swap_req,
  output logic        swap_code,
  input  logic        swap_pending,
  input  logic        active_bank,
  output logic        seed_wr,
  output logic [7:0]  seed_wr_addr,
  output logic [31:0] seed_wr_data,
  input  logic        beat_event,
  input  logic        overrun_event,
  input  logic        sequence_error_event,
  input  logic        overflow_event,
  input  logic        cell_event,
  input  logic        mac_cycles_valid,
  input  logic [10:0] mac_cycles,
  input  logic        input_busy,
  input  logic        filter_busy,
  input  logic        focus_busy,
  output logic        idle,
  output logic [2:0]  sticky
);

  localparam logic [9:0] WORD_MODE          = 10'h003;
  localparam logic [9:0] WORD_CONTROL       = 10'h004;
  localparam logic [9:0] WORD_CORE_STATUS   = 10'h005;
  localparam logic [9:0] WORD_SWAP          = 10'h006;
  localparam logic [9:0] WORD_SCALE         = 10'h007;
  localparam logic [9:0] WORD_SEGMENT_CELLS = 10'h008;
  localparam logic [9:0] WORD_BEAT_COUNT    = 10'h009;
  localparam logic [9:0] WORD_CELL_COUNT    = 10'h00A;
  localparam logic [9:0] WORD_MAC_CYCLES    = 10'h00B;

  localparam logic [3:0]  SCALE_RESET   = 4'd10;
  localparam logic [15:0] SEGMENT_RESET = 16'd64;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic [9:0] word;
  logic       write;
  logic       hit_mode;
  logic       hit_control;
  logic       hit_status;
  logic       hit_swap;
  logic       hit_scale;
  logic       hit_segment;
  logic       hit_beat;
  logic       hit_cell;
  logic       hit_mac;
  logic       hit_taps;
  logic       hit_seeds;
  logic       mapped;

  assign word  = reg_addr;
  assign write = reg_req & reg_write;

  assign hit_mode    = (word == WORD_MODE);
  assign hit_control = (word == WORD_CONTROL);
  assign hit_status  = (word == WORD_CORE_STATUS);
  assign hit_swap    = (word == WORD_SWAP);
  assign hit_scale   = (word == WORD_SCALE);
  assign hit_segment = (word == WORD_SEGMENT_CELLS);
  assign hit_beat    = (word == WORD_BEAT_COUNT);
  assign hit_cell    = (word == WORD_CELL_COUNT);
  assign hit_mac     = (word == WORD_MAC_CYCLES);
  assign hit_taps    = (word[9:8] == 2'b01);
  assign hit_seeds   = (word[9:8] == 2'b10);

  assign mapped = hit_mode | hit_control | hit_status | hit_swap | hit_scale | hit_segment
                | hit_beat | hit_cell | hit_mac | hit_taps | hit_seeds;

  assign idle = !run & !input_busy & !filter_busy & !focus_busy;

  // ==========================================================================
  // Response
  // ==========================================================================

  logic refused;

  // Refused writes
  assign refused = (hit_taps & swap_pending)
                 | (hit_swap & swap_pending)
                 | (hit_seeds & !idle)
                 | (hit_mode & !idle);

  assign reg_ack   = reg_req;
  assign reg_error = !mapped | (reg_write & refused);

  logic        fifo_overflow;
  logic        input_overrun;
  logic        sequence_error;
  logic [31:0] beat_count;
  logic [31:0] cell_count;
  logic [10:0] mac_max;

  always_comb begin
    case (word)
      WORD_CONTROL:       reg_rdata = {31'd0, run};
      WORD_CORE_STATUS:   reg_rdata = {26'd0, sticky, active_bank, swap_pending, !idle};
      WORD_SCALE:         reg_rdata = {28'd0, scale_shift};
      WORD_SEGMENT_CELLS: reg_rdata = {16'd0, segment_cells};
      WORD_BEAT_COUNT:    reg_rdata = beat_count;
      WORD_CELL_COUNT:    reg_rdata = cell_count;
      WORD_MAC_CYCLES:    reg_rdata = {21'd0, mac_max};
      default:            reg_rdata = '0;
    endcase
  end

  // ==========================================================================
  // Settings
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run           <= 1'b0;
      scale_shift   <= SCALE_RESET;
      segment_cells <= SEGMENT_RESET;
    end else begin
      if (write & hit_control) begin
        run <= reg_wdata[0];
      end
      if (write & hit_scale) begin
        scale_shift <= reg_wdata[3:0];
      end
      if (write & hit_segment) begin
        segment_cells <= reg_wdata[15:0];
      end
    end
  end

  // Clock mode seen in the core
  sync_2ff u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (live_lf),
    .q     (mode_lf)
  );

  // ==========================================================================
  // Swap and window writes
  // ==========================================================================

  logic [7:0]  window_addr;
  logic [31:0] window_data;
  logic        window_write;

  assign window_write = write & !refused & (hit_taps | hit_seeds);

  // The strobes have no reset, so that a write already acknowledged to the
  // bus still reaches its bank if a core reset follows in the next cycle.
  // They clear during a reset because reg_req is then low.
  always_ff @(posedge clk) begin
    tap_wr   <= write & hit_taps & !swap_pending;
    seed_wr  <= write & hit_seeds & idle;
    swap_req <= write & hit_swap & !swap_pending;
    if (write & hit_swap & !swap_pending) begin
      swap_code <= reg_wdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (window_write) begin
      window_addr <= word[7:0];
      window_data <= reg_wdata;
    end
  end

  assign tap_wr_addr  = window_addr;
  assign tap_wr_data  = window_data[19:0];
  assign seed_wr_addr = window_addr;
  assign seed_wr_data = window_data;

  // ==========================================================================
  // Sticky status
  // ==========================================================================

  // Event wins over clear
  logic [2:0] clear;

  assign clear = (write & hit_status) ? reg_wdata[5:3] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_overflow  <= 1'b0;
      input_overrun  <= 1'b0;
      sequence_error <= 1'b0;
    end else begin
      fifo_overflow  <= overflow_event | (fifo_overflow & !clear[0]);
      input_overrun  <= overrun_event | (input_overrun & !clear[1]);
      sequence_error <= sequence_error_event | (sequence_error & !clear[2]);
    end
  end

  assign sticky = {sequence_error, input_overrun, fifo_overflow};

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The events are registered first, so that the carry chains start at a
  // flop and not at a distant unit. Each count lags its event by one cycle.
  logic beat_seen;
  logic cell_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_seen <= 1'b0;
      cell_seen <= 1'b0;
    end else begin
      beat_seen <= beat_event;
      cell_seen <= cell_event;
    end
  end

  // Each count is two 16-bit halves. The upper half steps on a flag set one
  // count before the lower half wraps, so that no carry runs through all 32
  // bits in one cycle.
  logic beat_low_full;
  logic cell_low_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count    <= '0;
      beat_low_full <= 1'b0;
    end else if (beat_seen) begin
      beat_count[15:0] <= beat_count[15:0] + 16'd1;
      beat_low_full    <= (beat_count[15:0] == 16'hFFFE);
      if (beat_low_full) begin
        beat_count[31:16] <= beat_count[31:16] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_count    <= '0;
      cell_low_full <= 1'b0;
    end else if (cell_seen) begin
      cell_count[15:0] <= cell_count[15:0] + 16'd1;
      cell_low_full    <= (cell_count[15:0] == 16'hFFFE);
      if (cell_low_full) begin
        cell_count[31:16] <= cell_count[31:16] + 16'd1;
      end
    end
  end

  // A span reported in the cycle of a clearing write is kept, as a sticky
  // event is kept over its clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_max <= '0;
    end else if (write & hit_mac) begin
      mac_max <= mac_cycles_valid ? mac_cycles : 11'd0;
    end else if (mac_cycles_valid & (mac_cycles > mac_max)) begin
      mac_max <= mac_cycles;
    end
  end

endmodule
