// ---------------------------------------------------------------------------
// switch_tb.sv  Core clock switch test on the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1fs

module switch_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real HF_PERIOD  = 12.207;
  localparam real LF_PERIOD  = 13.020;
  localparam real BUS_PERIOD = 20.0;
  localparam real JITTER     = 0.01;
  localparam real HOLD       = 1.0;

  // Shortest high or low time allowed at every measuring point, half a
  // ref_hf period
  localparam int LIMIT_FS = 6103500;

  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_MODE        = 12'h00C;
  localparam logic [11:0] REG_CORE_STATUS = 12'h014;

  localparam int STATUS_CORE_RESET  = 0;
  localparam int STATUS_SWITCHING   = 1;
  localparam int STATUS_LIVE_LF     = 2;
  localparam int STATUS_SWITCH_DONE = 6;

  int    seed            = 1;
  int    single_switches = 20;
  int    reset_switches  = 5;
  int    paired_switches = 5;
  string cell_models     = "not given";

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        ref_hf        = 0;
  logic        ref_lf        = 0;
  logic        hclk          = 0;
  logic        rst_n         = 0;
  logic        hresetn       = 0;
  logic        ahb_hsel      = 0;
  logic [11:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = 2'b00;
  logic        ahb_hwrite    = 0;
  logic [31:0] ahb_hwdata    = '0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        s_axis_tready;
  logic [31:0] beam_data;
  logic [1:0]  beam_index;
  logic        beam_valid;
  logic [7:0]  scan_out;

  umpqua_rlp dut (
    .ref_hf        (ref_hf),
    .ref_lf        (ref_lf),
    .rst_n         (rst_n),
    .s_axis_tdata  (32'h0),
    .s_axis_tuser  (6'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .beam_data     (beam_data),
    .beam_index    (beam_index),
    .beam_valid    (beam_valid),
    .beam_ready    (1'b1),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Measuring points
  // ==========================================================================

  // The core root is the output of the glitch-free mux. The instance keeps
  // its name through synthesis and layout, while its net does not.
  wire core_root = dut.\u_clock_root.u_core_mux.u_nand_out .Y;

  // The register clock pins at both ends of the strip are picked from the
  // layout by the run script, which writes this file. It defines
  // WEST_NAME, EAST_NAME, west_clock and east_clock.
  `include "switch_points.svh"

  localparam int POINTS = 3;

  wire [POINTS-1:0] point_clock = {east_clock, west_clock, core_root};

  string point_keys  [POINTS] = '{"root", "west", "east"};
  string point_names [POINTS] = '{"u_clock_root.u_core_mux.u_nand_out/Y", WEST_NAME, EAST_NAME};

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string source_name(bit lf);
    return lf ? "LF" : "HF";
  endfunction

  // Whole STATUS word, with the sticky data-path bits clear
  function automatic logic [31:0] status_word(bit done, bit lf, bit switching, bit core_reset);
    return {25'd0, done, 3'b000, lf, switching, core_reset};
  endfunction

  function automatic string response_name(logic error);
    return (error === 1'b0) ? "OKAY" : (error === 1'b1) ? "ERROR" : "unknown";
  endfunction

  // Widths are kept in fs, and printed in ns to 0.1 ps. NONE marks a
  // figure that no pulse has set.
  localparam int NONE = 2147483647;

  function automatic int to_fs(real value_ns);
    return $rtoi(value_ns * 1.0e6 + 0.5);
  endfunction

  function automatic string ns(int value_fs);
    return $sformatf("%0.4f", value_fs / 1.0e6);
  endfunction

  function automatic string signed_ns(int value_fs);
    return $sformatf("%s%0.4f", value_fs < 0 ? "-" : "+", (value_fs < 0 ? -value_fs : value_fs) / 1.0e6);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each process keeps its own state, so the draws of one process do not
  // move the others when the stimulus changes.
  function automatic real uniform(inout int state);
    int unsigned draw;
    draw = $random(state);
    return draw / 4294967296.0;
  endfunction

  function automatic int pick(inout int state, input int low, input int high);
    return low + $rtoi(uniform(state) * (high - low + 1));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Jitter only lengthens a period, so no source half period is shorter
  // than the limit. Each source keeps the half period of the cycle that it
  // drives and of the one before, set before the rising edge, so that a
  // monitor can compare a pulse with the source pulse it came from.
  realtime hf_rise         = -1.0;
  realtime lf_rise         = -1.0;
  real     hf_current      = HF_PERIOD;
  real     lf_current      = LF_PERIOD;
  int      hf_half_fs      = 0;
  int      lf_half_fs      = 0;
  int      hf_last_half_fs = 0;
  int      lf_last_half_fs = 0;
  bit      clocks_on       = 0;

  initial begin : hf_source
    int  state;
    real half;
    wait (clocks_on);
    state = seed * 7 + 1;
    #(uniform(state) * HF_PERIOD);
    forever begin
      hf_current      = HF_PERIOD * (1.0 + JITTER * uniform(state));
      half            = hf_current / 2.0;
      hf_last_half_fs = hf_half_fs;
      hf_half_fs      = to_fs(half);
      hf_rise         = $realtime;
      ref_hf          = 1;
      #(half);
      ref_hf = 0;
      #(half);
    end
  end

  initial begin : lf_source
    int  state;
    real half;
    wait (clocks_on);
    state = seed * 7 + 2;
    #(uniform(state) * LF_PERIOD);
    forever begin
      lf_current      = LF_PERIOD * (1.0 + JITTER * uniform(state));
      half            = lf_current / 2.0;
      lf_last_half_fs = lf_half_fs;
      lf_half_fs      = to_fs(half);
      lf_rise         = $realtime;
      ref_lf          = 1;
      #(half);
      ref_lf = 0;
      #(half);
    end
  end

  initial begin : bus_clock
    int state;
    wait (clocks_on);
    state = seed * 7 + 3;
    #(uniform(state) * BUS_PERIOD);
    forever begin
      hclk = 1;
      #(BUS_PERIOD / 2.0);
      hclk = 0;
      #(BUS_PERIOD / 2.0);
    end
  end

  // Source high and low times as driven, index 0 for ref_hf
  typedef struct {
    realtime edge_at;
    int      high_min;
    int      high_max;
    int      low_min;
    int      low_max;
  } source_stats_t;

  source_stats_t sources [2] = '{default: '{edge_at: -1.0, high_min: NONE, high_max: 0,
                                            low_min: NONE, low_max: 0}};

  function automatic void source_edge(bit lf, logic level);
    int width;
    if (sources[lf].edge_at >= 0.0) begin
      width = to_fs($realtime - sources[lf].edge_at);
      if (level === 1'b0) begin
        if (width < sources[lf].high_min) sources[lf].high_min = width;
        if (width > sources[lf].high_max) sources[lf].high_max = width;
      end else begin
        if (width < sources[lf].low_min) sources[lf].low_min = width;
        if (width > sources[lf].low_max) sources[lf].low_max = width;
      end
    end
    sources[lf].edge_at = $realtime;
  endfunction

  always @(ref_hf) source_edge(0, ref_hf);
  always @(ref_lf) source_edge(1, ref_lf);

  // ==========================================================================
  // Pulse monitors
  // ==========================================================================

  // Every high and low time is measured between two known edges. Pulses
  // that end in a switch window (MODE write to four clean periods of the
  // new source) are kept apart, so that a runt can be told from duty-cycle
  // distortion, which shows in every steady pulse.
  //
  // Monitoring starts when hresetn is released. Before that the mux
  // enables may still be unknown at power-on, which is not a fault.
  typedef struct {
    int      highs;
    int      lows;
    int      high_min;
    int      low_min;
    realtime high_min_at;
    realtime low_min_at;
    int      high_max;
    int      low_max;
    int      steady_high_min;
    int      steady_low_min;
    int      switch_high_min;
    int      switch_low_min;
    int      skew_high_min;
    int      skew_high_max;
    int      skew_low_min;
    int      skew_low_max;
  } pulse_stats_t;

  pulse_stats_t stats [POINTS] = '{default: '{
    highs: 0, lows: 0, high_min: NONE, low_min: NONE, high_min_at: 0.0, low_min_at: 0.0,
    high_max: 0, low_max: 0, steady_high_min: NONE, steady_low_min: NONE,
    switch_high_min: NONE, switch_low_min: NONE,
    skew_high_min: NONE, skew_high_max: -NONE, skew_low_min: NONE, skew_low_max: -NONE}};

  bit      monitoring    = 0;
  bit      switch_window = 0;
  bit      live_lf       = 0;
  realtime release_at    = 0.0;

  function automatic void record_pulse(int point, logic level, int width);
    int source;
    if (level === 1'b1) begin
      stats[point].highs++;
      if (width < stats[point].high_min) begin
        stats[point].high_min    = width;
        stats[point].high_min_at = $realtime;
      end
      if (width > stats[point].high_max) stats[point].high_max = width;
      if (switch_window) begin
        if (width < stats[point].switch_high_min) stats[point].switch_high_min = width;
      end else begin
        source = live_lf ? lf_half_fs : hf_half_fs;
        if (width < stats[point].steady_high_min) stats[point].steady_high_min = width;
        if (width - source < stats[point].skew_high_min) stats[point].skew_high_min = width - source;
        if (width - source > stats[point].skew_high_max) stats[point].skew_high_max = width - source;
      end
    end else begin
      stats[point].lows++;
      if (width < stats[point].low_min) begin
        stats[point].low_min    = width;
        stats[point].low_min_at = $realtime;
      end
      if (width > stats[point].low_max) stats[point].low_max = width;
      if (switch_window) begin
        if (width < stats[point].switch_low_min) stats[point].switch_low_min = width;
      end else begin
        source = live_lf ? lf_last_half_fs : hf_last_half_fs;
        if (width < stats[point].steady_low_min) stats[point].steady_low_min = width;
        if (width - source < stats[point].skew_low_min) stats[point].skew_low_min = width - source;
        if (width - source > stats[point].skew_low_max) stats[point].skew_low_max = width - source;
      end
    end
    if (width < LIMIT_FS)
      fail($sformatf("%s %s for %s ns only", point_keys[point], level ? "high" : "low", ns(width)));
  endfunction

  for (genvar point = 0; point < POINTS; point++) begin : g_monitor
    logic    value   = 1'bx;
    realtime edge_at = 0.0;
    bit      timed   = 0;

    always @(point_clock[point]) begin
      if (!monitoring) begin
        timed = 0;
      end else if ($isunknown(point_clock[point])) begin
        fail($sformatf("%s went unknown", point_keys[point]));
        timed = 0;
      end else if (!$isunknown(value)) begin
        if (timed)
          record_pulse(point, value, to_fs($realtime - edge_at));
        timed = 1;
      end
      value   = point_clock[point];
      edge_at = $realtime;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic        error;
    int          waits;
    real         hf_phase;
    real         lf_phase;
  } transfer_t;

  function automatic transfer_t write_of(logic [11:0] address, logic [31:0] data);
    transfer_t transfer;
    transfer.write   = 1;
    transfer.address = address;
    transfer.wdata   = data;
    transfer.rdata   = 'x;
    transfer.error   = 1'bx;
    transfer.waits   = 0;
    return transfer;
  endfunction

  function automatic transfer_t read_of(logic [11:0] address);
    transfer_t transfer;
    transfer        = write_of(address, '0);
    transfer.write  = 0;
    return transfer;
  endfunction

  // Responses are sampled at the falling edge, where the registered outputs
  // are settled in every delay model, and the bus is driven just after the
  // rising edge. An address phase is taken at the rising edge that ends a
  // ready cycle.
  task automatic bus_run(ref transfer_t list [$]);
    int   address_index = -1;
    int   data_index    = -1;
    int   next          = 0;
    int   cycles        = 0;
    logic ready;
    logic response;
    logic [31:0] rdata;

    while (next < list.size() || address_index >= 0 || data_index >= 0) begin
      @(negedge hclk);
      ready    = ahb_hreadyout;
      response = ahb_hresp;
      rdata    = ahb_hrdata;
      @(posedge hclk);

      cycles++;
      if (cycles > 400) begin
        fail("bus transfer never completed");
        finish_run();
      end
      if (ready !== 1'b1) begin
        if (data_index >= 0)
          list[data_index].waits++;
        continue;
      end

      // data phase ends at this edge
      if (data_index >= 0) begin
        list[data_index].error    = response;
        list[data_index].rdata    = rdata;
        list[data_index].hf_phase = ($realtime - hf_rise) / hf_current;
        list[data_index].lf_phase = ($realtime - lf_rise) / lf_current;
      end
      data_index = address_index;

      // next address phase
      #(HOLD);
      if (data_index >= 0)
        ahb_hwdata = list[data_index].wdata;
      if (next < list.size()) begin
        ahb_hsel      = 1;
        ahb_htrans    = 2'b10;
        ahb_hwrite    = list[next].write;
        ahb_haddr     = list[next].address;
        address_index = next;
        next++;
      end else begin
        ahb_htrans    = 2'b00;
        ahb_hwrite    = 0;
        address_index = -1;
      end
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    transfer_t list [$];
    list.push_back(read_of(address));
    bus_run(list);
    if (list[0].error !== 1'b0)
      fail($sformatf("read of 0x%03h got %s", address, response_name(list[0].error)));
    data = list[0].rdata;
  endtask

  task automatic bus_idle(int count);
    repeat (count)
      @(posedge hclk);
  endtask

  // ==========================================================================
  // Switch steps
  // ==========================================================================

  int switches [2];
  int at_power_on [2];
  int in_reset [2];
  int paired [2];
  int power_on_waits  = -1;
  int refused_seconds = 0;
  int phase_bins [2][10];

  // The old source's phase at the edge that loads the live select
  function automatic void count_phase(bit to_lf, transfer_t write);
    real phase;
    phase = to_lf ? write.hf_phase : write.lf_phase;
    if (phase >= 0.0 && phase < 1.0)
      phase_bins[to_lf][$rtoi(phase * 10.0)]++;
  endfunction

  task automatic check_response(transfer_t transfer, logic expected, string what);
    if (transfer.error !== expected)
      fail($sformatf("%s got %s, expected %s", what, response_name(transfer.error), response_name(expected)));
  endtask

  // Waits for SWITCHING to clear, then checks the select and the period at
  // the core root over four cycles. The switch window closes at the end.
  //
  // SWITCH_DONE is checked on a second read, because the poll that first
  // sees SWITCHING low can fall in the cycle before the bit is set.
  task automatic finish_switch(bit to_lf, output bit done);
    logic [31:0] status;
    real         low;
    real         high;
    real         period;
    real         wrong;
    realtime     rise;
    int          periods;
    int          polls = 0;

    done = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[STATUS_SWITCHING] !== 1'b0 && polls < 100);
    if (status[STATUS_SWITCHING] !== 1'b0) begin
      fail($sformatf("switch to %s did not complete, STATUS 0x%08h", source_name(to_lf), status));
      return;
    end
    if (status[STATUS_LIVE_LF] !== to_lf) begin
      fail($sformatf("switch to %s left STATUS 0x%08h", source_name(to_lf), status));
      return;
    end
    read_register(REG_STATUS, status);
    if (status !== status_word(1, to_lf, 0, !rst_n))
      fail($sformatf("STATUS 0x%08h after switch to %s", status, source_name(to_lf)));

    low     = (to_lf ? LF_PERIOD : HF_PERIOD) - 0.002;
    high    = (to_lf ? LF_PERIOD : HF_PERIOD) * (1.0 + JITTER) + 0.002;
    periods = 0;
    wrong   = 0.0;
    fork
      begin
        @(posedge core_root);
        rise = $realtime;
        repeat (4) begin
          @(posedge core_root);
          period = $realtime - rise;
          rise   = $realtime;
          periods++;
          if (period < low || period > high)
            wrong = period;
        end
      end
      #(10.0 * LF_PERIOD);
    join_any
    disable fork;
    if (periods < 4) begin
      fail($sformatf("core root stopped after switch to %s", source_name(to_lf)));
      return;
    end
    if (wrong != 0.0) begin
      fail($sformatf("core root period %0.3f ns after switch to %s", wrong, source_name(to_lf)));
      return;
    end
    live_lf       = to_lf;
    switch_window = 0;
    done          = 1;
  endtask

  // One MODE write, followed at once by a STATUS read that must show the
  // switch in progress. SWITCH_DONE of the switch before is cleared by a
  // STATUS write just ahead, so the read must show it low. The power-on
  // write has no clear, because it must be the first access and hresetn
  // has cleared the bit.
  task automatic single_switch(bit to_lf, bit clear, output bit done, output int waits);
    transfer_t list [$];
    transfer_t mode;
    transfer_t status;

    done          = 0;
    switch_window = 1;
    if (clear)
      list.push_back(write_of(REG_STATUS, 32'd1 << STATUS_SWITCH_DONE));
    list.push_back(write_of(REG_MODE, {31'd0, to_lf}));
    list.push_back(read_of(REG_STATUS));
    bus_run(list);
    mode   = list[list.size() - 2];
    status = list[list.size() - 1];
    waits  = mode.waits;
    if (clear)
      check_response(list[0], 1'b0, "STATUS write to clear SWITCH_DONE");
    check_response(mode, 1'b0, $sformatf("MODE write to %s", source_name(to_lf)));
    check_response(status, 1'b0, "STATUS read after MODE write");
    if (status.rdata !== status_word(0, to_lf, 1, !rst_n))
      fail($sformatf("STATUS 0x%08h right after MODE write to %s", status.rdata, source_name(to_lf)));
    if (mode.error !== 1'b0)
      return;
    count_phase(to_lf, mode);

    finish_switch(to_lf, done);
    if (done)
      switches[to_lf]++;
  endtask

  // Two MODE writes back to back, after a STATUS write that clears
  // SWITCH_DONE. The second reaches the slave while the first switch is in
  // progress and must be refused.
  task automatic paired_switch(bit to_lf, output bit done);
    transfer_t list [$];

    done          = 0;
    switch_window = 1;
    list.push_back(write_of(REG_STATUS, 32'd1 << STATUS_SWITCH_DONE));
    list.push_back(write_of(REG_MODE, {31'd0, to_lf}));
    list.push_back(write_of(REG_MODE, {31'd0, !to_lf}));
    bus_run(list);
    check_response(list[0], 1'b0, "STATUS write to clear SWITCH_DONE");
    check_response(list[1], 1'b0, $sformatf("first MODE write to %s", source_name(to_lf)));
    check_response(list[2], 1'b1, $sformatf("second MODE write to %s", source_name(!to_lf)));
    if (list[2].error === 1'b1)
      refused_seconds++;
    if (list[1].error !== 1'b0)
      return;
    count_phase(to_lf, list[1]);

    finish_switch(to_lf, done);
    if (done) begin
      switches[to_lf]++;
      paired[to_lf]++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic string figure(int value_fs);
    return value_fs == NONE ? "none" : ns(value_fs);
  endfunction

  task automatic report_point(int point);
    string key;
    key = point_keys[point];
    $display("SWITCH %-24s %0d", {key, " high times"}, stats[point].highs);
    $display("SWITCH %-24s %0d", {key, " low times"}, stats[point].lows);
    $display("SWITCH %-24s %s ns at %0.3f ns, steady %s ns, in switches %s ns", {key, " shortest high"},
             figure(stats[point].high_min), stats[point].high_min_at,
             figure(stats[point].steady_high_min), figure(stats[point].switch_high_min));
    $display("SWITCH %-24s %s ns at %0.3f ns, steady %s ns, in switches %s ns", {key, " shortest low"},
             figure(stats[point].low_min), stats[point].low_min_at,
             figure(stats[point].steady_low_min), figure(stats[point].switch_low_min));
    $display("SWITCH %-24s high %s ns, low %s ns", {key, " longest"},
             ns(stats[point].high_max), ns(stats[point].low_max));
    if (stats[point].skew_high_min != NONE && stats[point].skew_low_min != NONE)
      $display("SWITCH %-24s high %s to %s ns, low %s to %s ns", {key, " distortion"},
               signed_ns(stats[point].skew_high_min), signed_ns(stats[point].skew_high_max),
               signed_ns(stats[point].skew_low_min), signed_ns(stats[point].skew_low_max));
  endtask

  task automatic report();
    string row;
    $display("SWITCH seed                     %0d", seed);
    $display("SWITCH cell models              %s", cell_models);
    for (int point = 0; point < POINTS; point++)
      $display("SWITCH %-24s %s", {"point ", point_keys[point]}, point_names[point] == "" ? "none" : point_names[point]);
    for (int to_lf = 1; to_lf >= 0; to_lf--)
      $display("SWITCH switches %s to %s        %0d (%0d at power-on, %0d in core reset, %0d with a refused second write)",
               source_name(!to_lf), source_name(to_lf), switches[to_lf], at_power_on[to_lf],
               in_reset[to_lf], paired[to_lf]);
    $display("SWITCH hresetn released         %0.3f ns", release_at);
    $display("SWITCH power-on MODE write      %0d wait states", power_on_waits);
    $display("SWITCH refused writes           %0d of %0d", refused_seconds, 2 * paired_switches);
    $display("SWITCH limit                    %s ns", ns(LIMIT_FS));
    for (int lf = 0; lf < 2; lf++)
      $display("SWITCH %-24s high %s to %s ns, low %s to %s ns", {"source ", lf ? "ref_lf" : "ref_hf"},
               figure(sources[lf].high_min), ns(sources[lf].high_max),
               figure(sources[lf].low_min), ns(sources[lf].low_max));
    for (int point = 0; point < POINTS; point++)
      if (point_names[point] != "")
        report_point(point);
    for (int to_lf = 1; to_lf >= 0; to_lf--) begin
      row = "";
      for (int k = 0; k < 10; k++)
        row = {row, $sformatf(" %2d", phase_bins[to_lf][k])};
      $display("SWITCH phase to %s               %s", source_name(to_lf), row);
    end
    $display("SWITCH errors                   %0d", errors);
  endtask

  task automatic finish_run();
    int expected;
    expected = single_switches + reset_switches + paired_switches;
    for (int point = 0; point < POINTS; point++)
      if (point_names[point] != "" && (stats[point].highs == 0 || stats[point].lows == 0))
        fail($sformatf("no high or low time was measured at %s", point_keys[point]));
    if (switches[1] < expected + 1 || switches[0] < expected)
      fail("not every switch completed");
    report();
    if (errors == 0)
      $display("SWITCH PASS");
    else
      $display("SWITCH FAIL");
    $finish;
  endtask

  // Polls STATUS until the core has left reset, then CORE_STATUS until the
  // zero fill of the banks has ended
  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[STATUS_CORE_RESET] !== 1'b0 && polls < 50);
    if (status[STATUS_CORE_RESET] !== 1'b0) begin
      fail($sformatf("core still in reset, STATUS 0x%08h", status));
      finish_run();
    end

    polls = 0;
    do begin
      read_register(REG_CORE_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 200);
    if (status[0] !== 1'b0) begin
      fail($sformatf("core still busy after reset, CORE_STATUS 0x%08h", status));
      finish_run();
    end
  endtask

  initial begin : watchdog
    #2ms;
    fail("run did not finish in 2 ms");
    finish_run();
  end

  initial begin : sequence_run
    int          state;
    int          polls;
    int          waits;
    bit          done;
    logic [31:0] status;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", single_switches));
    void'($value$plusargs("reset_switches=%d", reset_switches));
    void'($value$plusargs("pairs=%d", paired_switches));
    void'($value$plusargs("cells=%s", cell_models));
    state = seed * 7 + 4;

    // Power-on reset, both resets low together
    clocks_on = 1;
    bus_idle(pick(state, 8, 12));
    #(HOLD);
    hresetn    = 1;
    monitoring = 1;
    release_at = $realtime;

    // MODE write as the first access after power-on, with the core still
    // in reset. It is held until the select's reset synchronizer releases.
    single_switch(1, 0, done, power_on_waits);
    if (!done)
      finish_run();
    at_power_on[1]++;
    bus_idle(pick(state, 1, 4));
    #(uniform(state) * BUS_PERIOD);
    rst_n = 1;
    wait_core_ready();

    // The core reset release leaves SWITCH_DONE of the power-on switch set
    read_register(REG_STATUS, status);
    if (status !== status_word(1, live_lf, 0, 0))
      fail($sformatf("STATUS 0x%08h after power-on reset", status));

    // Single switches at random bus cycles
    for (int k = 0; k < 2 * single_switches; k++) begin
      bus_idle(pick(state, 0, 15));
      single_switch(!live_lf, 1, done, waits);
      if (!done)
        finish_run();
    end

    // Single switches with the core held in reset. The write is then taken
    // without the core handshake, which otherwise ties the select change to
    // part of the ref_hf period.
    #(uniform(state) * BUS_PERIOD);
    rst_n = 0;
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (status[STATUS_CORE_RESET] !== 1'b1 && polls < 50);
    if (status[STATUS_CORE_RESET] !== 1'b1) begin
      fail($sformatf("core reset not seen, STATUS 0x%08h", status));
      finish_run();
    end
    if (status !== status_word(1, live_lf, 0, 1))
      fail($sformatf("STATUS 0x%08h in core reset", status));
    for (int k = 0; k < 2 * reset_switches; k++) begin
      bus_idle(pick(state, 0, 15));
      single_switch(!live_lf, 1, done, waits);
      if (!done)
        finish_run();
      in_reset[live_lf]++;
    end
    #(uniform(state) * BUS_PERIOD);
    rst_n = 1;
    wait_core_ready();
    read_register(REG_STATUS, status);
    if (status !== status_word(1, live_lf, 0, 0))
      fail($sformatf("STATUS 0x%08h after core reset", status));

    // Back-to-back MODE writes
    for (int k = 0; k < 2 * paired_switches; k++) begin
      bus_idle(pick(state, 0, 15));
      paired_switch(!live_lf, done);
      if (!done)
        finish_run();
    end

    read_register(REG_MODE, status);
    if (status !== {31'd0, live_lf})
      fail($sformatf("MODE reads 0x%08h at the end", status));
    read_register(REG_STATUS, status);
    if (status !== status_word(1, live_lf, 0, 0))
      fail($sformatf("STATUS 0x%08h at the end", status));
    finish_run();
  end

endmodule
