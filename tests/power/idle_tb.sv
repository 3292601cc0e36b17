// ---------------------------------------------------------------------------
// idle_tb.sv  Configured and running block with no samples
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module umpqua_rlp_idle_tb;

  import rlp_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real PERIOD_REF_LF = 13.020;
  localparam real PERIOD_BUS    = 20.0;

  real     period_hf;
  real     idle_from_ns;
  real     idle_to_ns;
  int      seed;
  int      errors = 0;
  longint  state;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        ref_hf = 0;
  logic        ref_lf = 0;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic [5:0]  s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] beam_data;
  logic [1:0]  beam_index;
  logic        beam_valid;
  logic        beam_ready;
  logic        hclk = 0;
  logic        hresetn;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        scan_clk;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  umpqua_rlp dut (
    .ref_hf        (ref_hf),
    .ref_lf        (ref_lf),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beam_data     (beam_data),
    .beam_index    (beam_index),
    .beam_valid    (beam_valid),
    .beam_ready    (beam_ready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit clocks_start = 0;

  initial begin : clock_hf
    wait (clocks_start);
    forever
      #(period_hf / 2.0) ref_hf = ~ref_hf;
  end

  initial begin : clock_lf
    wait (clocks_start);
    #(PERIOD_REF_LF / 3.0);
    forever
      #(PERIOD_REF_LF / 2.0) ref_lf = ~ref_lf;
  end

  initial begin : clock_bus
    wait (clocks_start);
    #(PERIOD_BUS / 7.0);
    forever
      #(PERIOD_BUS / 2.0) hclk = ~hclk;
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
  endfunction

  task automatic end_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  function automatic void bus_idle();
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize  = 3'd2;
    ahb_haddr  = '0;
  endfunction

  // One transfer, address phase then data phase. Ready and data are read a
  // quarter period after the falling edge, as the block answers on the
  // rising edge.
  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel   = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    ahb_haddr  = addr;
    @(negedge hclk);
    bus_idle();
    if (write)
      ahb_hwdata = wdata;
    #(PERIOD_BUS / 4.0);
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      waits++;
      if (waits > 200) begin
        fail($sformatf("transfer at 0x%03h never completed", addr));
        end_run();
      end
      @(negedge hclk);
      #(PERIOD_BUS / 4.0);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(1, addr, data, rdata, error);
    if (error)
      fail($sformatf("write 0x%03h = 0x%08h got ERROR", addr, data));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(0, addr, '0, data, error);
    if (error)
      fail($sformatf("read 0x%03h got ERROR", addr));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h", name, data, value, mask));
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  function automatic logic [31:0] next_word();
    state = state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return state[63:32];
  endfunction

  task automatic configure();
    logic [31:0] data;
    int          attempts;

    attempts = 0;
    do begin
      reg_read(REG_STATUS, data);
      attempts++;
      if (attempts > 200) begin
        fail("STATUS.CORE_RESET never cleared");
        end_run();
      end
    end while (data[STATUS_CORE_RESET] !== 1'b0);

    // The history and delay banks clear for 512 core cycles after reset
    repeat (530)
      @(negedge ref_hf);

    for (int code = 0; code < 2; code++)
      for (int t = 0; t < TAPS_HF; t++)
        reg_write(WINDOW_TAPS + 12'(4 * (code * 128 + t)), {12'h0, 20'(next_word())});
    reg_write(REG_SWAP, 32'h0);
    for (int word = 0; word < 256; word++)
      reg_write(WINDOW_SEEDS + 12'(4 * word), next_word());

    reg_write(REG_SCALE, 32'd10);
    reg_write(REG_SEGMENT_CELLS, 32'd3);
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CORE_STATUS, 32'h1, 32'h1, "CORE_STATUS.BUSY with RUN set");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_hf))
      period_hf = 12.207;
    if (!$value$plusargs("activity_from_ns=%f", idle_from_ns))
      idle_from_ns = 100000.0;
    if (!$value$plusargs("activity_to_ns=%f", idle_to_ns))
      idle_to_ns = idle_from_ns + 100000.0;
    state = longint'(seed) + 64'd7;
    $timeformat(-9, 1, " ns", 12);
    $display("RUN test=idle seed=%0d ref_hf %.3f ns, ref_lf %.3f ns, hclk %.3f ns, idle %.1f to %.1f ns",
             seed, period_hf, PERIOD_REF_LF, PERIOD_BUS, idle_from_ns, idle_to_ns);

    rst_n         = 0;
    hresetn       = 0;
    s_axis_tvalid = 0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    beam_ready    = 1;
    ahb_hwdata    = '0;
    scan_clk      = 0;
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = '0;
    bus_idle();
    clocks_start = 1;

    repeat (12)
      @(negedge hclk);
    hresetn = 1;
    repeat (3)
      @(negedge hclk);
    rst_n = 1;

    configure();
    if ($realtime > idle_from_ns) begin
      fail($sformatf("configuration ended at %t, after the idle window opened", $realtime));
      end_run();
    end

    // Nothing moves on the ports from here to the end of the window
    #(idle_to_ns - $realtime);
    reg_expect(REG_BEAT_COUNT, 32'h0, 32'hFFFF_FFFF, "BEAT_COUNT after the idle window");
    reg_expect(REG_CORE_STATUS, 32'h1, 32'h39, "CORE_STATUS after the idle window");
    end_run();
  end

  initial begin : watchdog
    #(5.0e6);
    fail("watchdog: run did not finish");
    end_run();
  end

endmodule
