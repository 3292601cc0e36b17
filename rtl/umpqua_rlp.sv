// ---------------------------------------------------------------------------
// umpqua_rlp.sv  Range-line processor top level
// ---------------------------------------------------------------------------

module umpqua_rlp #(
  parameter int LANES = 4
) (
  // references and core reset
  input  logic        ref_hf,
  input  logic        ref_lf,
  input  logic        rst_n,

  // sample input
  input  logic [31:0] s_axis_tdata,
  input  logic [5:0]  s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  // beam output
  output logic [31:0] beam_data,
  output logic [1:0]  beam_index,
  output logic        beam_valid,
  input  logic        beam_ready,

  // control
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // test
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int SLOTS     = 16 / LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // Only two and four lanes divide the channels over one shared tap read.
  if (LANES != 2 && LANES != 4) begin : g_lanes_unsupported
    lanes_must_be_2_or_4 u_reject ();
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk;
  logic bus_clk;
  logic core_rst_n;
  logic mode_write;
  logic mode_lf_wdata;
  logic live_lf;
  logic switching;
  logic select_ready;

  clock_root u_clock_root (
    .ref_hf        (ref_hf),
    .ref_lf        (ref_lf),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .mode_write    (mode_write),
    .mode_lf_wdata (mode_lf_wdata),
    .core_clk      (core_clk),
    .bus_clk       (bus_clk),
    .core_rst_n    (core_rst_n),
    .live_lf       (live_lf),
    .switching     (switching),
    .select_ready  (select_ready)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic        bus_req;
  logic        bus_write;
  logic [11:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;
  logic        bus_error;
  logic        core_in_reset;
  logic [2:0]  sticky_bus;

  logic        reg_req;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [2:0]  sticky_core;

  ahb_regs u_ahb_regs (
    .hclk          (bus_clk),
    .hresetn       (hresetn),
    .hsel          (ahb_hsel),
    .haddr         (ahb_haddr),
    .htrans        (ahb_htrans),
    .hwrite        (ahb_hwrite),
    .hsize         (ahb_hsize),
    .hwdata        (ahb_hwdata),
    .hready        (ahb_hready),
    .hrdata        (ahb_hrdata),
    .hreadyout     (ahb_hreadyout),
    .hresp         (ahb_hresp),
    .irq           (ahb_irq),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_rdata     (bus_rdata),
    .bus_error     (bus_error),
    .core_in_reset (core_in_reset),
    .sticky        (sticky_bus),
    .live_lf       (live_lf),
    .switching     (switching),
    .select_ready  (select_ready),
    .mode_write    (mode_write),
    .mode_lf_wdata (mode_lf_wdata)
  );

  cdc u_cdc (
    .bus_clk       (bus_clk),
    .hresetn       (hresetn),
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_done      (bus_done),
    .bus_rdata     (bus_rdata),
    .bus_error     (bus_error),
    .core_in_reset (core_in_reset),
    .sticky_bus    (sticky_bus),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .sticky_core   (sticky_core)
  );

  // ==========================================================================
  // Core registers
  // ==========================================================================

  logic        run;
  logic        mode_lf;
  logic [3:0]  scale_shift;
  logic [15:0] segment_cells;
  logic        tap_wr;
  logic [7:0]  tap_wr_addr;
  logic [19:0] tap_wr_data;
  logic        swap_req;
  logic        swap_code;
  logic        swap_pending;
  logic        active_bank;
  logic        seed_wr;
  logic [7:0]  seed_wr_addr;
  logic [31:0] seed_wr_data;
  logic        beat_event;
  logic        overrun_event;
  logic        sequence_error_event;
  logic        overflow_event;
  logic        cell_event;
  logic        mac_cycles_valid;
  logic [10:0] mac_cycles;
  logic        input_busy;
  logic        filter_busy;
  logic        focus_busy;
  logic        idle;

  core_regs u_core_regs (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .live_lf              (live_lf),
    .run                  (run),
    .mode_lf              (mode_lf),
    .scale_shift          (scale_shift),
    .segment_cells        (segment_cells),
    .tap_wr               (tap_wr),
    .tap_wr_addr          (tap_wr_addr),
    .tap_wr_data          (tap_wr_data),
    .swap_req             (swap_req),
    .swap_code            (swap_code),
    .swap_pending         (swap_pending),
    .active_bank          (active_bank),
    .seed_wr              (seed_wr),
    .seed_wr_addr         (seed_wr_addr),
    .seed_wr_data         (seed_wr_data),
    .beat_event           (beat_event),
    .overrun_event        (overrun_event),
    .sequence_error_event (sequence_error_event),
    .overflow_event       (overflow_event),
    .cell_event           (cell_event),
    .mac_cycles_valid     (mac_cycles_valid),
    .mac_cycles           (mac_cycles),
    .input_busy           (input_busy),
    .filter_busy          (filter_busy),
    .focus_busy           (focus_busy),
    .idle                 (idle),
    .sticky               (sticky_core)
  );

  // ==========================================================================
  // Sample input
  // ==========================================================================

  logic           set_ready;
  logic [1:0]     set_ping;
  logic [16*24-1:0] set_data;
  logic           set_take;

  sample_in u_sample_in (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .run                  (run),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tready        (s_axis_tready),
    .beat_event           (beat_event),
    .overrun_event        (overrun_event),
    .sequence_error_event (sequence_error_event),
    .set_ready            (set_ready),
    .set_ping             (set_ping),
    .set_data             (set_data),
    .set_take             (set_take),
    .busy                 (input_busy)
  );

  // ==========================================================================
  // Matched filter
  // ==========================================================================

  logic                   hist_cs;
  logic                   hist_we;
  logic [8:0]             hist_addr;
  logic [LANES*32-1:0]    hist_wdata;
  logic [LANES*32-1:0]    hist_rdata;
  logic                   tap_rd;
  logic [7:0]             tap_rd_addr;
  logic [19:0]            tap_word_west;
  logic [19:0]            tap_word_east;
  logic                   lane_en;
  logic                   lane_valid;
  logic                   lane_clear;
  logic                   period_start;
  logic [1:0]             period_ping;
  logic                   period_done;
  logic                   focus_ready;
  logic                   result_valid;
  logic                   result_code;
  logic [SLOT_BITS-1:0]   result_slot;
  logic [LANES*30-1:0]    result_i;
  logic [LANES*30-1:0]    result_q;

  mf_sequencer #(.LANES(LANES)) u_mf_sequencer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .mode_lf          (mode_lf),
    .set_ready        (set_ready),
    .set_ping         (set_ping),
    .set_data         (set_data),
    .set_take         (set_take),
    .focus_ready      (focus_ready),
    .hist_cs          (hist_cs),
    .hist_we          (hist_we),
    .hist_addr        (hist_addr),
    .hist_wdata       (hist_wdata),
    .tap_rd           (tap_rd),
    .tap_rd_addr      (tap_rd_addr),
    .lane_en          (lane_en),
    .lane_valid       (lane_valid),
    .lane_clear       (lane_clear),
    .period_start     (period_start),
    .period_ping      (period_ping),
    .period_done      (period_done),
    .result_valid     (result_valid),
    .result_code      (result_code),
    .result_slot      (result_slot),
    .mac_cycles_valid (mac_cycles_valid),
    .mac_cycles       (mac_cycles),
    .busy             (filter_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane u_lane (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .en      (lane_en),
      .valid   (lane_valid),
      .clear   (lane_clear),
      .sample  (hist_rdata[lane*32 +: 24]),
      .tap     ((lane < LANES / 2) ? tap_word_west : tap_word_east),
      .acc_i   (result_i[lane*30 +: 30]),
      .acc_q   (result_q[lane*30 +: 30])
    );
  end

  // ==========================================================================
  // Tap banks
  // ==========================================================================

  logic        taps0_cs;
  logic        taps0_we;
  logic [7:0]  taps0_addr;
  logic [31:0] taps0_wdata;
  logic [31:0] taps0_rdata;
  logic        taps1_cs;
  logic        taps1_we;
  logic [7:0]  taps1_addr;
  logic [31:0] taps1_wdata;
  logic [31:0] taps1_rdata;

  tap_store u_tap_store (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .idle          (idle),
    .tap_wr        (tap_wr),
    .tap_wr_addr   (tap_wr_addr),
    .tap_wr_data   (tap_wr_data),
    .swap_req      (swap_req),
    .swap_code     (swap_code),
    .swap_pending  (swap_pending),
    .active_bank   (active_bank),
    .period_start  (period_start),
    .period_ping   (period_ping),
    .tap_rd        (tap_rd),
    .tap_rd_addr   (tap_rd_addr),
    .taps0_cs      (taps0_cs),
    .taps0_we      (taps0_we),
    .taps0_addr    (taps0_addr),
    .taps0_wdata   (taps0_wdata),
    .taps0_rdata   (taps0_rdata),
    .taps1_cs      (taps1_cs),
    .taps1_we      (taps1_we),
    .taps1_addr    (taps1_addr),
    .taps1_wdata   (taps1_wdata),
    .taps1_rdata   (taps1_rdata),
    .tap_word_west (tap_word_west),
    .tap_word_east (tap_word_east)
  );

  // ==========================================================================
  // Focusing
  // ==========================================================================

  logic        delay_even_cs;
  logic        delay_even_we;
  logic [8:0]  delay_even_addr;
  logic [31:0] delay_even_wdata;
  logic [31:0] delay_even_rdata;
  logic        delay_odd_cs;
  logic        delay_odd_we;
  logic [8:0]  delay_odd_addr;
  logic [31:0] delay_odd_wdata;
  logic [31:0] delay_odd_rdata;
  logic        seeds_cs;
  logic        seeds_we;
  logic [7:0]  seeds_addr;
  logic [31:0] seeds_wdata;
  logic [31:0] seeds_rdata;

  beamformer #(.LANES(LANES)) u_beamformer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scale_shift      (scale_shift),
    .segment_cells    (segment_cells),
    .seed_wr          (seed_wr),
    .seed_wr_addr     (seed_wr_addr),
    .seed_wr_data     (seed_wr_data),
    .period_start     (period_start),
    .period_ping      (period_ping),
    .period_done      (period_done),
    .focus_ready      (focus_ready),
    .result_valid     (result_valid),
    .result_code      (result_code),
    .result_slot      (result_slot),
    .result_i         (result_i),
    .result_q         (result_q),
    .delay_even_cs    (delay_even_cs),
    .delay_even_we    (delay_even_we),
    .delay_even_addr  (delay_even_addr),
    .delay_even_wdata (delay_even_wdata),
    .delay_even_rdata (delay_even_rdata),
    .delay_odd_cs     (delay_odd_cs),
    .delay_odd_we     (delay_odd_we),
    .delay_odd_addr   (delay_odd_addr),
    .delay_odd_wdata  (delay_odd_wdata),
    .delay_odd_rdata  (delay_odd_rdata),
    .seeds_cs         (seeds_cs),
    .seeds_we         (seeds_we),
    .seeds_addr       (seeds_addr),
    .seeds_wdata      (seeds_wdata),
    .seeds_rdata      (seeds_rdata),
    .beam_data        (beam_data),
    .beam_index       (beam_index),
    .beam_valid       (beam_valid),
    .beam_ready       (beam_ready),
    .overflow_event   (overflow_event),
    .cell_event       (cell_event),
    .busy             (focus_busy)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  for (genvar bank = 0; bank < LANES; bank++) begin : g_history
    sram_512x32 u_history (
      .clk     (core_clk),
      .scan_en (scan_en),
      .cs      (hist_cs),
      .we      (hist_we),
      .addr    (hist_addr),
      .wdata   (hist_wdata[bank*32 +: 32]),
      .rdata   (hist_rdata[bank*32 +: 32])
    );
  end

  sram_256x32 u_taps0 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .cs      (taps0_cs),
    .we      (taps0_we),
    .addr    (taps0_addr),
    .wdata   (taps0_wdata),
    .rdata   (taps0_rdata)
  );

  sram_256x32 u_taps1 (
    .clk     (core_clk),
    .scan_en (scan_en),
    .cs      (taps1_cs),
    .we      (taps1_we),
    .addr    (taps1_addr),
    .wdata   (taps1_wdata),
    .rdata   (taps1_rdata)
  );

  sram_512x32 u_delay_even (
    .clk     (core_clk),
    .scan_en (scan_en),
    .cs      (delay_even_cs),
    .we      (delay_even_we),
    .addr    (delay_even_addr),
    .wdata   (delay_even_wdata),
    .rdata   (delay_even_rdata)
  );

  sram_512x32 u_delay_odd (
    .clk     (core_clk),
    .scan_en (scan_en),
    .cs      (delay_odd_cs),
    .we      (delay_odd_we),
    .addr    (delay_odd_addr),
    .wdata   (delay_odd_wdata),
    .rdata   (delay_odd_rdata)
  );

  sram_256x32 u_seeds (
    .clk     (core_clk),
    .scan_en (scan_en),
    .cs      (seeds_cs),
    .we      (seeds_we),
    .addr    (seeds_addr),
    .wdata   (seeds_wdata),
    .rdata   (seeds_rdata)
  );

  // Scan chains are stitched in the layout; until then the outputs are low.
  assign scan_out = 8'h00;

endmodule
