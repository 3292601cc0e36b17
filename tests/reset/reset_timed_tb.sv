// ---------------------------------------------------------------------------
// reset_timed_tb.sv  Resets asserted at chosen phases on the netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1fs

module reset_timed_tb;

  import rlp_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real LF_PERIOD  = 13.020;
  localparam real BUS_PERIOD = 20.0;
  localparam real HOLD       = 1.0;

  real   hf_period      = 10.172;
  string reset_kind     = "rst_n";
  string activity       = "taps_write";
  int    bank           = 1;
  string live_source    = "lf";
  int    sweep_from_ps  = -500;
  int    sweep_to_ps    = 300;
  int    step_ps        = 20;
  int    spread_phases  = 8;
  int    phase_limit    = 0;
  int    hold_cycles    = 6;
  int    ping_sets      = 5;
  int    seed           = 1;
  string corner         = "not given";
  string cell_models    = "not given";
  int    tamper_phase   = -1;
  bit    pulse_selftest = 0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  `include "rlp_dut.svh"

  // Register and macro pins of the netlist, written by the run script
  `include "reset_targets.svh"

  wire live_select = dut.\u_clock_root.live_lf ;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors     = 0;
  int findings   = 0;
  int phase      = -1;

  function automatic void bench_error(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.4f ns phase %0d: %s", $realtime, phase, message);
  endfunction

  function automatic string ns(realtime value);
    return $sformatf("%0.4f", value);
  endfunction

  function automatic string scenario();
    if (activity == "lanes_read" || activity == "taps_write")
      return $sformatf("%s %s bank%0d", reset_kind, activity, bank);
    return $sformatf("%s %s", reset_kind, activity);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit clocks_on = 0;

  initial begin : hf_source
    wait (clocks_on);
    #(0.35);
    forever begin
      ref_hf = 1;
      #(hf_period / 2.0);
      ref_hf = 0;
      #(hf_period / 2.0);
    end
  end

  initial begin : lf_source
    wait (clocks_on);
    #(1.15);
    forever begin
      ref_lf = 1;
      #(LF_PERIOD / 2.0);
      ref_lf = 0;
      #(LF_PERIOD / 2.0);
    end
  end

  initial begin : bus_clock
    wait (clocks_on);
    #(2.75);
    forever begin
      hclk = 1;
      #(BUS_PERIOD / 2.0);
      hclk = 0;
      #(BUS_PERIOD / 2.0);
    end
  end

  bit live_lf_bench = 0;

  function automatic real core_period();
    return live_lf_bench ? LF_PERIOD : hf_period;
  endfunction

  task automatic core_edge();
    if (live_lf_bench)
      @(posedge ref_lf);
    else
      @(posedge ref_hf);
  endtask

  task automatic core_cycles(int count);
    repeat (count)
      core_edge();
  endtask

  task automatic bus_cycles(int count);
    repeat (count)
      @(posedge hclk);
  endtask

  // ==========================================================================
  // Pulse monitors
  // ==========================================================================

  // Every high and low time at a gated clock or macro clock pin is measured
  // between two known edges once the power-on reset has ended.
  bit monitoring   = 0;
  int short_pulses = 0;
  int unknown_clocks = 0;

  function automatic void pulse_report(int point, string name, logic level, realtime width, int limit_fs);
    short_pulses++;
    if (short_pulses <= 2000)
      $display("RESET pulse %0.4f ns phase %0d %s %s %s ns, limit %0.4f ns", $realtime, phase, name,
               level ? "high" : "low", ns(width), limit_fs / 1.0e6);
  endfunction

  `include "reset_monitors.svh"

  // one slot more for the bench's test net
  realtime pulse_edge_at [PULSE_POINTS + 1];
  logic    pulse_value   [PULSE_POINTS + 1];

  function automatic void pulse_edge(int point, logic value);
    realtime width;
    int      limit;
    if (!monitoring) begin
      pulse_value[point]   = 1'bx;
      pulse_edge_at[point] = $realtime;
      return;
    end
    if ($isunknown(value)) begin
      unknown_clocks++;
      if (unknown_clocks <= 20)
        $display("RESET unknown clock %0.4f ns phase %0d %s", $realtime, phase,
                 point < PULSE_POINTS ? pulse_names[point] : "bench test net");
    end else if (!$isunknown(pulse_value[point])) begin
      width = $realtime - pulse_edge_at[point];
      limit = point < PULSE_POINTS ? (pulse_value[point] ? pulse_high_fs[point] : pulse_low_fs[point]) : 895500;
      if (width * 1.0e6 < limit)
        pulse_report(point, point < PULSE_POINTS ? pulse_names[point] : "bench test net",
                     pulse_value[point], width, limit);
    end
    pulse_value[point]   = value;
    pulse_edge_at[point] = $realtime;
  endfunction

  // A runt on a net of the bench, through the same check, shows that the
  // monitor reports a short pulse
  logic test_net = 0;

  always @(test_net) pulse_edge(PULSE_POINTS, test_net);

  // ==========================================================================
  // Timing pairs
  // ==========================================================================

  // Each pair is a pin that the reset changes and the clock pin whose edge
  // it must not meet. Macro pins are timed against their gate's clock plus
  // the latency from it to clk0, measured on every gated edge.
  localparam int PAIRS = 16;

  localparam int P_TAPS0_GATE  = 0;
  localparam int P_TAPS1_GATE  = 1;
  localparam int P_SEEDS_GATE  = 2;
  localparam int P_TAPS0_CSB   = 3;
  localparam int P_TAPS0_WEB   = 4;
  localparam int P_TAPS1_CSB   = 5;
  localparam int P_TAPS1_WEB   = 6;
  localparam int P_SEEDS_CSB   = 7;
  localparam int P_SEEDS_WEB   = 8;
  localparam int P_TAP_WR      = 9;
  localparam int P_SEED_WR     = 10;
  localparam int P_SCALE0      = 11;
  localparam int P_WINDOW0     = 12;
  localparam int P_RESULT      = 13;
  localparam int P_ACKNOWLEDGE = 14;
  localparam int P_LIVE_LF     = 15;

  wire [PAIRS-1:0] watch_pin = {
    target_live_lf_d, target_acknowledge_d, target_result_error_gate_en, target_window0_gate_en,
    target_scale0_d, target_seed_wr_d, target_tap_wr_d,
    seeds_web0, seeds_csb0, taps1_web0, taps1_csb0, taps0_web0, taps0_csb0,
    seeds_gate_en, taps1_gate_en, taps0_gate_en
  };

  wire [PAIRS-1:0] clock_pin = {
    target_live_lf_clk, target_acknowledge_clk, target_result_error_gate_clk, target_window0_gate_clk,
    target_scale0_clk, target_seed_wr_clk, target_tap_wr_clk,
    seeds_gate_clk, seeds_gate_clk, taps1_gate_clk, taps1_gate_clk, taps0_gate_clk, taps0_gate_clk,
    seeds_gate_clk, taps1_gate_clk, taps0_gate_clk
  };

  string pair_names [PAIRS] = '{
    {TAPS0_GATE, "/GATE"}, {TAPS1_GATE, "/GATE"}, {SEEDS_GATE, "/GATE"},
    "u_taps0.u_macro/csb0", "u_taps0.u_macro/web0", "u_taps1.u_macro/csb0", "u_taps1.u_macro/web0",
    "u_seeds.u_macro/csb0", "u_seeds.u_macro/web0",
    {TARGET_TAP_WR, "/D"}, {TARGET_SEED_WR, "/D"}, {TARGET_SCALE0, "/D"}, {TARGET_WINDOW0, "/GATE"},
    {TARGET_RESULT_ERROR, "/GATE"}, {TARGET_ACKNOWLEDGE, "/D"}, {TARGET_LIVE_LF, "/D"}
  };

  // macro of each pair, -1 for none
  int pair_macro [PAIRS] = '{-1, -1, -1, 0, 0, 1, 1, 2, 2, -1, -1, -1, -1, -1, -1, -1};
  bit pair_bus   [PAIRS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};

  realtime clock_rise   [PAIRS];
  realtime first_change [PAIRS];
  realtime watch_from   = 0.0;

  for (genvar i = 0; i < PAIRS; i++) begin : g_pair
    always @(posedge clock_pin[i]) clock_rise[i] = $realtime;
    always @(watch_pin[i])
      if (first_change[i] < 0.0 && $realtime >= watch_from)
        first_change[i] = $realtime;
  end

  // Gate clock to macro clk0
  wire [2:0] macro_clk0     = {seeds_clk0, taps1_clk0, taps0_clk0};
  wire [2:0] macro_gate_clk = {seeds_gate_clk, taps1_gate_clk, taps0_gate_clk};
  realtime   macro_gate_rise [3];
  real       macro_latency   [3] = '{0.0, 0.0, 0.0};

  for (genvar m = 0; m < 3; m++) begin : g_macro
    always @(posedge macro_gate_clk[m]) macro_gate_rise[m] = $realtime;
    always @(posedge macro_clk0[m])
      if ($realtime - macro_gate_rise[m] < 5.0)
        macro_latency[m] = $realtime - macro_gate_rise[m];
  end

  // Triggers, each a register output whose rise marks a known edge
  localparam int T_REQUEST = 0;
  localparam int T_TAP_RD  = 1;
  localparam int T_SEEDS   = 2;
  localparam int T_ACK     = 3;

  wire [3:0] trigger_q   = {target_acknowledge_seen_q, target_seeds_cs_q, target_tap_rd_q, target_request_seen_q};
  wire [3:0] trigger_clk = {target_acknowledge_seen_clk, target_seeds_cs_clk, target_tap_rd_clk, target_request_seen_clk};
  realtime   trigger_rise [4];

  for (genvar t = 0; t < 4; t++) begin : g_trigger
    always @(posedge trigger_clk[t]) trigger_rise[t] = $realtime;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  localparam logic [11:0] REG_TAPS  = 12'h400;
  localparam logic [11:0] REG_SEEDS = 12'h800;

  bit          bus_in_flight  = 0;

  // One transfer, driven just after the rising edge and sampled at the
  // falling edge. A bus reset ends it, since the slave then answers nothing.
  task automatic bus_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output bit done);
    int cycles;
    logic ready;
    done  = 0;
    error = 1'bx;
    rdata = 'x;
    @(posedge hclk);
    #(HOLD);
    if (hresetn !== 1'b1)
      return;
    ahb_hsel   = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    @(posedge hclk);
    bus_in_flight  = hresetn === 1'b1;
    #(HOLD);
    ahb_htrans = 2'b00;
    ahb_hsel   = 0;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    cycles     = 0;
    forever begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        bus_in_flight = 0;
        error = 1'bx;
        rdata = 'x;
        return;
      end
      if (ready === 1'b1)
        break;
      if (++cycles > 400) begin
        bus_in_flight = 0;
        bench_error($sformatf("transfer to 0x%03h never completed", address));
        return;
      end
    end
    bus_in_flight = 0;
    done = 1;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, output logic error);
    logic [31:0] rdata;
    bit          done;
    bus_transfer(1, address, data, rdata, error, done);
  endtask

  task automatic write_checked(logic [11:0] address, logic [31:0] data);
    logic error;
    write_register(address, data, error);
    if (error !== 1'b0)
      bench_error($sformatf("write of 0x%08h to 0x%03h got %s", data, address, error === 1'b1 ? "ERROR" : "no response"));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic error;
    bit   done;
    bus_transfer(0, address, '0, data, error, done);
    if (error !== 1'b0) begin
      bench_error($sformatf("read of 0x%03h got %s", address, error === 1'b1 ? "ERROR" : "no response"));
      data = 'x;
    end
  endtask

  // ==========================================================================
  // Core readiness and clock switches
  // ==========================================================================

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls = 0;
    do begin
      bus_cycles(4);
      read_register(REG_STATUS, status);
    end while (status[STATUS_CORE_RESET] !== 1'b0 && ++polls < 100);
    if (status[STATUS_CORE_RESET] !== 1'b0)
      bench_error($sformatf("core still in reset, STATUS 0x%08h", status));
    polls = 0;
    do begin
      bus_cycles(8);
      read_register(REG_CORE_STATUS, status);
    end while (status[CORE_BUSY] !== 1'b0 && ++polls < 200);
    if (status[CORE_BUSY] !== 1'b0)
      bench_error($sformatf("core busy after reset, CORE_STATUS 0x%08h", status));
  endtask

  task automatic wait_switch_end();
    logic [31:0] status;
    int          polls = 0;
    do begin
      bus_cycles(2);
      read_register(REG_STATUS, status);
    end while (status[STATUS_SWITCHING] !== 1'b0 && ++polls < 200);
    if (status[STATUS_SWITCHING] !== 1'b0)
      bench_error($sformatf("switch did not end, STATUS 0x%08h", status));
    live_lf_bench = status[STATUS_LIVE_LF] === 1'b1;
  endtask

  task automatic switch_to(bit lf);
    write_checked(REG_MODE, {31'd0, lf});
    wait_switch_end();
    if (live_lf_bench != lf)
      bench_error($sformatf("live select %0d after MODE write of %0d", live_lf_bench, lf));
  endtask

  // ==========================================================================
  // Bank images
  // ==========================================================================

  logic [31:0] taps_image  [2][256];
  logic [31:0] seeds_image [256];
  rlp_random   rng;

  function automatic logic [31:0] macro_word(int memory, int address);
    case (memory)
      0:       return dut.\u_taps0.u_macro .mem[address];
      1:       return dut.\u_taps1.u_macro .mem[address];
      default: return dut.\u_seeds.u_macro .mem[address];
    endcase
  endfunction

  function automatic void deposit(int memory, int address, logic [31:0] value);
    case (memory)
      0:       dut.\u_taps0.u_macro .mem[address] = value;
      1:       dut.\u_taps1.u_macro .mem[address] = value;
      default: dut.\u_seeds.u_macro .mem[address] = value;
    endcase
  endfunction

  function automatic logic [31:0] image_word(int memory, int address);
    return memory < 2 ? taps_image[memory][address] : seeds_image[address];
  endfunction

  function automatic string memory_name(int memory);
    return memory == 0 ? "u_taps0" : memory == 1 ? "u_taps1" : "u_seeds";
  endfunction

  function automatic logic [31:0] new_tap();
    return {12'd0, 20'(rng.word())};
  endfunction

  // Delays start between 0.25 and 22 samples and grow only from short
  // ones, so that the integer part stays inside the delay line over a ping
  function automatic void make_seeds();
    int delay;
    int slope;
    int curve;
    int base;
    for (int segment = 0; segment < 4; segment++)
      for (int element = 0; element < 16; element++) begin
        base  = segment * 64 + element * 4;
        delay = rng.range(512, 22 * 2048);
        slope = rng.range(delay < 6 * 2048 ? 0 : -12000, 12000);
        curve = rng.range(delay < 6 * 2048 ? 0 : -32768, 32767);
        seeds_image[base]     = {16'(rng.word()), 16'(delay)};
        seeds_image[base + 1] = {16'(rng.word()), 16'(slope)};
        seeds_image[base + 2] = {16'(rng.word()), 16'(curve)};
        seeds_image[base + 3] = {15'h0, rng.chance(85), 6'h0, 10'(rng.range(0, 1023))};
      end
  endfunction

  task automatic load_banks();
    logic [31:0] status;
    for (int target = 0; target < 2; target++) begin
      // SWAP while idle changes the banks at once; TAPS writes go to the
      // bank that ACTIVE_BANK does not name
      write_checked(REG_SWAP, 32'd0);
      read_register(REG_CORE_STATUS, status);
      if (status[CORE_ACTIVE_BANK] !== !target)
        bench_error($sformatf("ACTIVE_BANK %b before loading bank %0d", status[CORE_ACTIVE_BANK], target));
      for (int address = 0; address < 256; address++) begin
        taps_image[target][address] = new_tap();
        write_checked(REG_TAPS + 12'(4 * address), taps_image[target][address]);
      end
    end
    make_seeds();
    for (int address = 0; address < 256; address++)
      write_checked(REG_SEEDS + 12'(4 * address), seeds_image[address]);
    for (int memory = 0; memory < 3; memory++)
      for (int address = 0; address < 256; address++)
        if (macro_word(memory, address) !== image_word(memory, address))
          bench_error($sformatf("load: %s word %0d holds %08h, written %08h", memory_name(memory), address,
                                macro_word(memory, address), image_word(memory, address)));
  endtask

  // ==========================================================================
  // Sample input
  // ==========================================================================

  bit     stream_on   = 0;
  bit     stream_ping = 0;
  longint sets_sent   = 0;

  function automatic int sample_value(longint set_number, int channel, int part);
    int value;
    value = int'((set_number * 7919 + channel * 104729 + part * 1299709) % 4001) - 2000;
    return value;
  endfunction

  // Sixteen beats back to back at the start of each sample period, driven
  // a half cycle after the reference edge
  task automatic send_set(bit ping, bit code, bit record, ref int samples_i [16], ref int samples_q [16]);
    int period_cycles;
    period_cycles = live_lf_bench ? PERIOD_LF : PERIOD_HF;
    for (int channel = 0; channel < 16; channel++) begin
      core_edge();
      #(core_period() / 2.0);
      if (!stream_on && !record)
        break;
      samples_i[channel] = sample_value(sets_sent, channel, 0);
      samples_q[channel] = sample_value(sets_sent, channel, 1);
      s_axis_tvalid = 1;
      s_axis_tdata  = {4'h0, 12'(samples_q[channel]), 4'h0, 12'(samples_i[channel])};
      s_axis_tuser  = channel == 0 ? {code, ping, 4'h0} : {2'b00, 4'(channel)};
    end
    core_edge();
    #(core_period() / 2.0);
    s_axis_tvalid = 0;
    sets_sent++;
    for (int k = 17; k < period_cycles && (stream_on || record); k++)
      core_edge();
  endtask

  initial begin : stream
    int  samples_i [16];
    int  samples_q [16];
    bit  first;
    forever begin
      wait (stream_on);
      first = 1;
      while (stream_on) begin
        send_set(first && stream_ping, 0, 0, samples_i, samples_q);
        first = 0;
      end
    end
  end

  // ==========================================================================
  // Reset drive
  // ==========================================================================

  realtime assert_at   = 0.0;
  realtime release_at  = 0.0;
  bit      flight_seen = 0;

  task automatic drive_reset(bit level);
    if (reset_kind == "rst_n" || reset_kind == "both")
      rst_n = level;
    if (reset_kind == "hresetn" || reset_kind == "both")
      hresetn = level;
  endtask

  task automatic assert_reset_at(realtime when);
    if (when < $realtime) begin
      bench_error($sformatf("assertion time %0.4f ns already past", when));
      when = $realtime;
    end
    #(when - $realtime);
    flight_seen         = bus_in_flight;
    assert_at           = $realtime;
    drive_reset(0);
    stream_on     = 0;
    s_axis_tvalid = 0;
  endtask

  // The core reset is released half a core cycle from the reference edge,
  // the bus reset on a falling hclk edge, in step with hclk
  task automatic release_reset();
    if (reset_kind != "hresetn") begin
      core_cycles(hold_cycles);
      #(core_period() / 2.0);
    end
    if (reset_kind != "rst_n") begin
      repeat (hold_cycles) @(posedge hclk);
      @(negedge hclk);
    end
    release_at = $realtime;
    drive_reset(1);
  endtask

  // ==========================================================================
  // Register snapshot
  // ==========================================================================

  typedef struct {
    logic [31:0] status;
    logic [31:0] irq_enable;
    logic [31:0] mode;
    logic [31:0] control;
    logic [31:0] core_status;
    logic [31:0] scale;
    logic [31:0] segment_cells;
    logic [31:0] beat_count;
    logic [31:0] cell_count;
    logic [31:0] mac_cycles;
  } registers_t;

  task automatic read_all(output registers_t value);
    read_register(REG_STATUS, value.status);
    read_register(REG_IRQ_ENABLE, value.irq_enable);
    read_register(REG_MODE, value.mode);
    read_register(REG_CONTROL, value.control);
    read_register(REG_CORE_STATUS, value.core_status);
    read_register(REG_SCALE, value.scale);
    read_register(REG_SEGMENT_CELLS, value.segment_cells);
    read_register(REG_BEAT_COUNT, value.beat_count);
    read_register(REG_CELL_COUNT, value.cell_count);
    read_register(REG_MAC_CYCLES, value.mac_cycles);
  endtask

  // ==========================================================================
  // Outcome
  // ==========================================================================

  localparam int KEPT      = 0;
  localparam int ALLOWED   = 1;
  localparam int VIOLATION = 2;

  string outcome_names [3] = '{"kept", "allowed", "violation"};
  int    outcome_count [3] = '{0, 0, 0};
  int    outcome        = KEPT;

  function automatic void note_outcome(int level, string message);
    if (level > outcome)
      outcome = level;
    if (level == VIOLATION) begin
      findings++;
      $display("RESET violation %0.4f ns phase %0d %s: %s", $realtime, phase, scenario(), message);
    end else if (level == ALLOWED) begin
      $display("RESET allowed %0.4f ns phase %0d %s: %s", $realtime, phase, scenario(), message);
    end
  endfunction

  function automatic void check_register(string name, logic [31:0] found, logic [31:0] expected,
                                         logic [31:0] mask = 32'hFFFF_FFFF);
    if ($isunknown(found & mask) || (found & mask) !== (expected & mask))
      note_outcome(VIOLATION, $sformatf("%s reads %08h, expected %08h (mask %08h)", name, found, expected, mask));
  endfunction

  function automatic void check_either(string name, logic [31:0] found, logic [31:0] old_value,
                                       logic [31:0] new_value, logic [31:0] mask, bit in_flight);
    if (!$isunknown(found & mask) && (found & mask) === (old_value & mask))
      return;
    if (in_flight && !$isunknown(found & mask) && (found & mask) === (new_value & mask)) begin
      if ((new_value & mask) !== (old_value & mask))
        note_outcome(ALLOWED, $sformatf("%s took the new value %08h of the write in flight", name, found));
      return;
    end
    note_outcome(VIOLATION, $sformatf("%s reads %08h, old %08h, written %08h", name, found, old_value, new_value));
  endfunction

  // Words the rule lets change, set by the activity
  int          exception_memory  = -1;
  int          exception_address = -1;
  logic [31:0] exception_data    = '0;
  int          loading_bank      = 1;

  function automatic void word_report(int level, int memory, int address, logic [31:0] expected, logic [31:0] found,
                                      string why);
    note_outcome(level, $sformatf("%s address %0d expected %08h found %08h%s", memory_name(memory),
                                  address, expected, found, why));
  endfunction

  // Every word of the three banks against the image. A write that ended
  // with OKAY before the assertion must be found. The word of a write in
  // flight may have moved: rst_n may leave it in the loading bank, in bank 1
  // or nowhere, and hresetn in the loading bank or nowhere. Changed words
  // are put back, so that every phase starts from the image.
  task automatic check_banks(bit in_flight, bit written);
    logic [31:0] found;
    logic [31:0] expected;
    bit          landed [3];
    for (int memory = 0; memory < 3; memory++) begin
      landed[memory] = 0;
      for (int address = 0; address < 256; address++) begin
        found    = macro_word(memory, address);
        expected = image_word(memory, address);
        if (written && memory == exception_memory && address == exception_address)
          expected = exception_data;
        if (found === expected) begin
          if (found !== image_word(memory, address))
            deposit(memory, address, image_word(memory, address));
          continue;
        end
        if (in_flight && address == exception_address && found === exception_data
            && (memory == exception_memory
                || (memory == 1 && exception_memory == 0 && reset_kind != "hresetn"))) begin
          landed[memory] = 1;
          word_report(ALLOWED, memory, address, expected, found, ", the write in flight");
        end else if (in_flight && address == exception_address && memory == exception_memory) begin
          if (found !== image_word(memory, address))
            word_report(VIOLATION, memory, address, expected, found,
                        $isunknown(found) ? ", unknown bits in the word in flight" : ", neither old nor new");
          continue;
        end else begin
          word_report(VIOLATION, memory, address, expected, found, $isunknown(found) ? ", unknown bits" : "");
        end
        deposit(memory, address, image_word(memory, address));
      end
    end
    if (landed[0] && landed[1])
      note_outcome(VIOLATION, $sformatf("tap word %0d written in both banks", exception_address));
  endtask

  // ==========================================================================
  // Activities
  // ==========================================================================

  // Settings written before every phase, so that a core reset shows by
  // returning them to their reset values
  localparam logic [31:0] IRQ_SETTING     = 32'h0000_000A;
  localparam logic [31:0] SCALE_SETTING   = 32'd7;
  localparam logic [31:0] SEGMENT_SETTING = 32'd40;

  logic [31:0] scale_written;
  bit          mode_target;
  logic        transfer_error;
  bit          transfer_done;
  registers_t  snapshot;

  int          trigger_index;
  int          pair_list [$];
  int          pair_cycles [PAIRS];

  function automatic void plan_pairs();
    pair_list.delete();
    trigger_index = T_REQUEST;
    case (activity)
      "lanes_read": begin
        trigger_index = T_TAP_RD;
        foreach (pair_cycles[i]) pair_cycles[i] = 20;
        pair_list = '{P_TAPS0_GATE, P_TAPS1_GATE, P_TAPS0_CSB, P_TAPS1_CSB, P_TAPS0_WEB, P_TAPS1_WEB};
      end
      "taps_write": begin
        pair_cycles[P_TAP_WR] = 2;
        pair_cycles[P_WINDOW0] = 2;
        foreach (pair_cycles[i]) if (i <= P_TAPS1_WEB) pair_cycles[i] = 3;
        pair_list = '{P_TAP_WR, P_WINDOW0, P_TAPS0_GATE, P_TAPS1_GATE, P_TAPS0_CSB, P_TAPS0_WEB,
                      P_TAPS1_CSB, P_TAPS1_WEB};
      end
      "seeds_write": begin
        pair_cycles[P_SEED_WR] = 2;
        pair_cycles[P_WINDOW0] = 2;
        pair_cycles[P_SEEDS_GATE] = 4;
        pair_cycles[P_SEEDS_CSB] = 4;
        pair_cycles[P_SEEDS_WEB] = 4;
        pair_list = '{P_SEED_WR, P_WINDOW0, P_SEEDS_GATE, P_SEEDS_CSB, P_SEEDS_WEB};
      end
      "seeds_read": begin
        trigger_index = T_SEEDS;
        pair_cycles[P_SEEDS_GATE] = 10;
        pair_cycles[P_SEEDS_CSB] = 10;
        pair_list = '{P_SEEDS_GATE, P_SEEDS_CSB};
      end
      "scale_write": begin
        pair_cycles[P_SCALE0] = 2;
        pair_cycles[P_TAP_WR] = 2;
        pair_cycles[P_WINDOW0] = 2;
        pair_list = '{P_SCALE0, P_TAP_WR, P_WINDOW0};
      end
      "reg_read": begin
        pair_cycles[P_RESULT] = 2;
        pair_cycles[P_ACKNOWLEDGE] = 2;
        pair_list = '{P_RESULT, P_ACKNOWLEDGE};
      end
      "mode_write": begin
        if (reset_kind == "hresetn") begin
          trigger_index = T_ACK;
          pair_cycles[P_LIVE_LF] = 2;
          pair_list = '{P_LIVE_LF};
        end else begin
          pair_cycles[P_ACKNOWLEDGE] = 2;
          pair_list = '{P_ACKNOWLEDGE};
        end
      end
      "switch": ;
      default: begin
        bench_error($sformatf("unknown activity %s", activity));
        $finish;
      end
    endcase
  endfunction

  // Writes and reads that set the stage, before the snapshot
  task automatic prepare();
    logic [31:0] status;
    if (reset_kind == "both" && live_source == "lf" && !live_lf_bench && activity != "mode_write")
      switch_to(1);
    if (reset_kind != "rst_n")
      write_checked(REG_IRQ_ENABLE, IRQ_SETTING);
    write_checked(REG_SCALE, SCALE_SETTING);
    write_checked(REG_SEGMENT_CELLS, SEGMENT_SETTING);
    if ((activity == "taps_write" || activity == "lanes_read")) begin
      read_register(REG_CORE_STATUS, status);
      if (status[CORE_ACTIVE_BANK] !== 1'(bank))
        write_checked(REG_SWAP, 32'd0);
    end
    if (activity == "mode_write" || activity == "switch") begin
      write_checked(REG_STATUS, 32'd1 << STATUS_SWITCH_DONE);
    end
    if (activity == "lanes_read" || activity == "seeds_read")
      write_checked(REG_CONTROL, 32'd1);
    read_all(snapshot);
    loading_bank = snapshot.core_status[CORE_ACTIVE_BANK] ? 0 : 1;
  endtask

  // The transfer or traffic that the reset meets
  task automatic launch();
    logic [31:0] rdata;
    exception_memory  = -1;
    exception_address = -1;
    case (activity)
      "lanes_read", "seeds_read": begin
        stream_ping = activity == "seeds_read";
        stream_on   = 1;
        wait (!stream_on);
      end
      "taps_write": begin
        exception_memory  = loading_bank;
        exception_address = (phase * 37 + 5) % 256;
        exception_data    = new_tap();
        bus_transfer(1, REG_TAPS + 12'(4 * exception_address), exception_data, rdata, transfer_error, transfer_done);
      end
      "seeds_write": begin
        exception_memory  = 2;
        exception_address = (phase * 41 + 3) % 256;
        exception_data    = rng.word();
        bus_transfer(1, REG_SEEDS + 12'(4 * exception_address), exception_data, rdata, transfer_error, transfer_done);
      end
      "scale_write": begin
        scale_written = {28'd0, 4'(phase % 3 + 3)};
        bus_transfer(1, REG_SCALE, scale_written, rdata, transfer_error, transfer_done);
      end
      "reg_read": begin
        bus_transfer(0, REG_SCALE, '0, rdata, transfer_error, transfer_done);
        if (transfer_done && transfer_error === 1'b0 && rdata !== SCALE_SETTING)
          note_outcome(VIOLATION, $sformatf("SCALE read in flight returned %08h with OKAY", rdata));
        if (transfer_done && $isunknown(transfer_error))
          note_outcome(VIOLATION, "read in flight ended with an unknown response");
      end
      "mode_write", "switch": begin
        mode_target = !snapshot.mode[0];
        bus_transfer(1, REG_MODE, {31'd0, mode_target}, rdata, transfer_error, transfer_done);
      end
    endcase
  endtask

  // ==========================================================================
  // Phase
  // ==========================================================================

  localparam int CALIBRATION = 0;
  localparam int SPREAD      = 1;
  localparam int SWEEP       = 2;

  string   kind_names [3] = '{"calibration", "spread", "sweep"};

  // Edge of each pair from the trigger's launching edge, and the delay
  // from the reset pin to the pair's pin, both measured in the run
  real     edge_from_launch [PAIRS];
  real     reset_delay      [PAIRS];
  bit      delay_known      [PAIRS];
  realtime launch_at;
  realtime edge_at          [PAIRS];

  task automatic wait_trigger(output bit seen);
    real period;
    seen = 0;
    fork
      begin
        @(posedge trigger_q[trigger_index]);
        seen = 1;
      end
      #(activity == "lanes_read" || activity == "seeds_read" ? 40000.0 : 3000.0);
    join_any
    disable fork;
    if (!seen)
      return;
    launch_at = trigger_rise[trigger_index];
    foreach (pair_list[k]) begin
      int i;
      realtime rise;
      i      = pair_list[k];
      period = pair_bus[i] ? BUS_PERIOD : core_period();
      rise   = clock_rise[i];
      while (rise < launch_at - period / 2.0)
        rise += period;
      while (rise > launch_at + period / 2.0)
        rise -= period;
      edge_at[i] = rise + pair_cycles[i] * period + (pair_macro[i] >= 0 ? macro_latency[pair_macro[i]] : 0.0);
      edge_from_launch[i] = edge_at[i] - launch_at;
    end
  endtask

  // One reset at an offset from the trigger's launching edge, or from the
  // end of the MODE write for the switch activity
  task automatic run_phase(int kind, real offset, int focus);
    bit          seen;
    bit          in_flight;
    bit          written;
    registers_t  after;
    string       arrivals;
    realtime     started;

    started       = $realtime;
    outcome       = KEPT;
    watch_from = 1.0e12;
    prepare();
    foreach (first_change[i]) first_change[i] = -1.0;

    if (activity == "switch") begin
      launch();
      launch_at = $realtime;
      watch_from = $realtime;
      assert_reset_at(launch_at + offset);
    end else begin
      fork
        launch();
        begin
          wait_trigger(seen);
          if (!seen) begin
            bench_error("trigger not seen");
            stream_on = 0;
          end else begin
            if (kind == CALIBRATION)
              offset = edge_from_launch[focus] - 0.7 * (pair_bus[focus] ? BUS_PERIOD : core_period());
            watch_from = launch_at + offset;
            assert_reset_at(launch_at + offset);
          end
        end
      join
    end
    in_flight = flight_seen && (activity != "switch");
    release_reset();

    // measured arrivals against each pair's edge
    arrivals = "";
    foreach (pair_list[k]) begin
      int i;
      i = pair_list[k];
      if (first_change[i] >= 0.0 && first_change[i] - assert_at < 30.0) begin
        // The calibration asserts 0.7 cycle before the edge, after the
        // pin has settled from the cycle before. A change after the edge,
        // or sooner than any reset path, is the pin's own.
        if (kind == CALIBRATION && pair_cycles[i] == pair_cycles[focus] && !delay_known[i]
            && first_change[i] < edge_at[i] - 0.02 && first_change[i] - assert_at > 0.3) begin
          reset_delay[i] = first_change[i] - assert_at;
          delay_known[i] = 1;
        end
        arrivals = {arrivals, $sformatf(" %0d:%+0.4f", i, first_change[i] - edge_at[i])};
      end
    end

    // settle, past the zero fill, which CORE_STATUS.BUSY does not show
    if (reset_kind != "hresetn") begin
      wait_core_ready();
      live_lf_bench = live_select === 1'b1;
      core_cycles(530);
    end else begin
      bus_cycles(4);
    end
    if (activity == "mode_write" || activity == "switch")
      wait_switch_end();

    if (phase == tamper_phase) begin
      $display("RESET tamper phase %0d: u_taps1 word 17 forced to %08h", phase, ~taps_image[1][17]);
      deposit(1, 17, ~taps_image[1][17]);
    end

    written = !in_flight && transfer_done && transfer_error === 1'b0;
    check_banks(in_flight && (activity == "taps_write" || activity == "seeds_write"),
                written && (activity == "taps_write" || activity == "seeds_write"));
    read_all(after);
    check_rule(after, in_flight, written);

    outcome_count[outcome]++;
    $display("RESET phase %0d %s %s offset %+0.4f ns assert %0.4f release %0.4f in_flight %0d response %s outcome %s arrivals%s",
             phase, kind_names[kind], focus >= 0 ? $sformatf("pair %0d", focus) : "-", offset, assert_at, release_at,
             in_flight, transfer_error === 1'b0 ? "OKAY" : transfer_error === 1'b1 ? "ERROR" : "none",
             outcome_names[outcome], arrivals == "" ? " none" : arrivals);
    $display("RESET window %0d %0.4f %0.4f", phase, started, $realtime);
  endtask

  // ==========================================================================
  // Rule under test
  // ==========================================================================

  task automatic check_rule(registers_t after, bit in_flight, bit written);
    bit core_reset;
    bit bus_reset;
    bit power_on;
    bit mode_activity;
    bit live_expected;
    bit live_changed;

    core_reset    = reset_kind != "hresetn";
    bus_reset     = reset_kind != "rst_n";
    power_on      = reset_kind == "both";
    mode_activity = activity == "mode_write" || activity == "switch";

    // live select, on the net and through MODE and STATUS
    live_expected = snapshot.mode[0];
    if (mode_activity && transfer_done && transfer_error === 1'b0)
      live_expected = mode_target;
    if (power_on)
      live_expected = 0;
    if ($isunknown(live_select)) begin
      note_outcome(VIOLATION, "live select unknown");
    end else if (live_select !== live_expected) begin
      if (mode_activity && !power_on && reset_kind == "hresetn" && in_flight && live_select === mode_target) begin
        note_outcome(ALLOWED, $sformatf("live select took %0d from the MODE write in flight", live_select));
        live_expected = live_select;
      end else begin
        note_outcome(VIOLATION, $sformatf("live select %b, expected %b (MODE write %s)", live_select, live_expected,
                                          !mode_activity ? "none" : transfer_error === 1'b0 ? "OKAY"
                                          : transfer_error === 1'b1 ? "ERROR" : "cut by the reset"));
      end
    end
    live_changed = live_expected !== snapshot.mode[0];
    check_register("MODE", after.mode, {31'd0, live_expected});
    check_register("STATUS", after.status, {29'd0, live_expected, 2'b00}, 32'h0000_0007);

    // hclk registers
    if (bus_reset) begin
      check_register("IRQ_ENABLE", after.irq_enable, 32'd0);
      if (mode_activity && live_changed && !power_on) begin
        if (after.status[STATUS_SWITCH_DONE] === 1'b1)
          $display("RESET note phase %0d: SWITCH_DONE set by a switch that ended after the release", phase);
        else if (after.status[STATUS_SWITCH_DONE] !== 1'b0)
          note_outcome(VIOLATION, "STATUS.SWITCH_DONE unknown");
      end else begin
        check_register("STATUS.SWITCH_DONE", after.status, 32'd0, 32'h0000_0040);
      end
    end else begin
      check_register("IRQ_ENABLE", after.irq_enable, snapshot.irq_enable);
      if (mode_activity)
        check_register("STATUS.SWITCH_DONE", after.status, {25'd0, live_changed, 6'd0}, 32'h0000_0040);
      else
        check_register("STATUS.SWITCH_DONE", after.status, snapshot.status, 32'h0000_0040);
    end

    // core registers
    if (core_reset) begin
      check_register("STATUS sticky", after.status, 32'd0, 32'h0000_0038);
      check_register("CONTROL", after.control, 32'd0);
      check_register("CORE_STATUS", after.core_status, 32'd0);
      check_register("SCALE", after.scale, 32'd10);
      check_register("SEGMENT_CELLS", after.segment_cells, 32'd64);
      check_register("BEAT_COUNT", after.beat_count, 32'd0);
      check_register("CELL_COUNT", after.cell_count, 32'd0);
      check_register("MAC_CYCLES", after.mac_cycles, 32'd0);
    end else begin
      check_register("STATUS sticky", after.status, snapshot.status, 32'h0000_0038);
      check_register("CONTROL", after.control, snapshot.control);
      check_register("CORE_STATUS", after.core_status, snapshot.core_status, 32'h0000_003E);
      if (activity == "scale_write" && written)
        check_register("SCALE", after.scale, scale_written);
      else if (activity == "scale_write")
        check_either("SCALE", after.scale, snapshot.scale, scale_written, 32'hFFFF_FFFF, in_flight);
      else
        check_register("SCALE", after.scale, snapshot.scale);
      check_register("SEGMENT_CELLS", after.segment_cells, snapshot.segment_cells);
      if ($isunknown(after.beat_count) || after.beat_count < snapshot.beat_count)
        note_outcome(VIOLATION, $sformatf("BEAT_COUNT %08h after %08h", after.beat_count, snapshot.beat_count));
      if ($isunknown(after.cell_count) || after.cell_count < snapshot.cell_count)
        note_outcome(VIOLATION, $sformatf("CELL_COUNT %08h after %08h", after.cell_count, snapshot.cell_count));
      if ($isunknown(after.mac_cycles) || after.mac_cycles < snapshot.mac_cycles)
        note_outcome(VIOLATION, $sformatf("MAC_CYCLES %08h after %08h", after.mac_cycles, snapshot.mac_cycles));
      if (snapshot.control[0] === 1'b1 && after.beat_count === snapshot.beat_count)
        note_outcome(VIOLATION, "BEAT_COUNT stopped while RUN was 1");
    end
  endtask

  // ==========================================================================
  // Ping against the reference model
  // ==========================================================================

  cell_t   expected_cells [$];
  int      beam_words     = 0;
  int      beam_errors    = 0;
  int      cells_checked  = 0;
  bit      receiving      = 0;
  logic [31:0] received [4];

  initial begin : receiver
    forever begin
      core_edge();
      #(0.8 * core_period());
      if (receiving && beam_valid === 1'b1) begin
        if (int'(beam_index) != beam_words)
          beam_errors++;
        received[beam_words] = beam_data;
        beam_words++;
        if (beam_words == 4) begin
          beam_words = 0;
          if (expected_cells.size() == 0) begin
            beam_errors++;
            $display("RESET ping cell with none expected: %08h %08h %08h %08h", received[0], received[1],
                     received[2], received[3]);
          end else begin
            for (int w = 0; w < 4; w++)
              if (received[w] !== expected_cells[0].words[w]) begin
                beam_errors++;
                $display("RESET ping cell %0d word %0d: got %08h, model %08h", expected_cells[0].index, w,
                         received[w], expected_cells[0].words[w]);
              end
            void'(expected_cells.pop_front());
            cells_checked++;
          end
        end
      end else if (receiving && $isunknown(beam_valid)) begin
        beam_errors++;
      end
    end
  end

  // A clean core reset, then one ping of each code through the filter and
  // the focusing engine, on the banks as the phases left them
  task automatic ping_check();
    rlp_reference model;
    cell_t        cell_value;
    int           samples_i [16];
    int           samples_q [16];
    bit           ping;
    bit           code;

    core_cycles(3);
    #(core_period() / 3.0);
    rst_n = 0;
    core_cycles(hold_cycles);
    #(core_period() / 2.0);
    rst_n = 1;
    wait_core_ready();
    core_cycles(530);

    model = new();
    model.mode_lf = live_lf_bench;
    for (int b = 0; b < 2; b++)
      for (int address = 0; address < 256; address++) begin
        model.taps[b][address]        = taps_image[b][address][19:0];
        model.tap_written[b][address] = 1;
      end
    for (int address = 0; address < 256; address++) begin
      model.seeds[address]        = seeds_image[address];
      model.seed_written[address] = 1;
    end
    model.core_reset();

    receiving  = 1;
    beam_words = 0;
    write_checked(REG_CONTROL, 32'd1);
    for (int s = 0; s < ping_sets; s++) begin
      ping = s == 0 || s == 2;
      code = s == 2;
      send_set(ping, code, 1, samples_i, samples_q);
      model.process_set(samples_i, samples_q, ping, code, cell_value);
      expected_cells.push_back(cell_value);
    end
    core_cycles(2500);
    receiving = 0;
    write_checked(REG_CONTROL, 32'd0);
    if (expected_cells.size() != 0 || cells_checked != ping_sets)
      beam_errors++;
    $display("RESET ping %0d sets, %0d cells compared with the model, %0d word errors, %0d cells missing",
             ping_sets, cells_checked, beam_errors, expected_cells.size());
    if (beam_errors != 0)
      findings++;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin : watchdog
    real limit_us = 20000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    bench_error("watchdog");
    finish_run();
  end

  task automatic finish_run();
    $display("RESET scenario %s", scenario());
    $display("RESET corner %s", corner);
    $display("RESET cells %s", cell_models);
    $display("RESET phases %0d kept %0d allowed %0d violations %0d", outcome_count[0] + outcome_count[1] + outcome_count[2],
             outcome_count[KEPT], outcome_count[ALLOWED], outcome_count[VIOLATION]);
    $display("RESET short pulses %0d unknown clocks %0d", short_pulses, unknown_clocks);
    $display("RESET bench errors %0d findings %0d", errors, findings);
    if (errors != 0)
      $display("RESET VERDICT bench-error");
    else if (findings != 0 || short_pulses != 0 || unknown_clocks != 0)
      $display("RESET VERDICT violations");
    else
      $display("RESET VERDICT kept");
    $finish;
  endtask

  initial begin : sequence_run
    real offsets [$];
    int  focus   [$];
    int  kinds   [$];
    real center;
    int  primary;
    bit  duplicate;

    void'($value$plusargs("reset=%s", reset_kind));
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("bank=%d", bank));
    void'($value$plusargs("live=%s", live_source));
    void'($value$plusargs("hf_period=%f", hf_period));
    void'($value$plusargs("sweep_from_ps=%d", sweep_from_ps));
    void'($value$plusargs("sweep_to_ps=%d", sweep_to_ps));
    void'($value$plusargs("step_ps=%d", step_ps));
    void'($value$plusargs("spread=%d", spread_phases));
    void'($value$plusargs("phase_limit=%d", phase_limit));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("ping_sets=%d", ping_sets));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("cells=%s", cell_models));
    void'($value$plusargs("tamper_phase=%d", tamper_phase));
    pulse_selftest = $test$plusargs("pulse_selftest");
    rng = new(seed);
    foreach (delay_known[i]) delay_known[i] = 0;
    plan_pairs();

    // power-on
    clocks_on = 1;
    bus_cycles(10);
    @(negedge hclk);
    hresetn = 1;
    bus_cycles(4);
    #(7.3);
    rst_n = 1;
    wait_core_ready();
    monitoring = 1;
    if (live_source == "lf")
      switch_to(1);
    if (reset_kind == "rst_n")
      write_checked(REG_IRQ_ENABLE, IRQ_SETTING);
    load_banks();
    $display("RESET loaded %s, %s, live %s, setup ended %0.4f ns, errors %0d", scenario(), corner,
             live_lf_bench ? "LF" : "HF", $realtime, errors);

    if (pulse_selftest) begin
      #(0.5) test_net = 1;
      #(0.5) test_net = 0;
      #(5.0) test_net = 1;
      #(0.4) test_net = 0;
    end

    // calibration, one phase for each edge group of the pairs
    phase = 0;
    if (activity != "switch") begin
      foreach (pair_list[k]) begin
        duplicate = 0;
        for (int j = 0; j < k; j++)
          if (pair_cycles[pair_list[j]] == pair_cycles[pair_list[k]])
            duplicate = 1;
        if (duplicate)
          continue;
        run_phase(CALIBRATION, 0.0, pair_list[k]);
        phase++;
      end
      foreach (pair_list[k])
        if (delay_known[pair_list[k]])
          $display("RESET delay %s %0d %s reset to pin %0.4f ns, edge %0.4f ns after launch, crossing at offset %+0.4f ns",
                   scenario(), pair_list[k], pair_names[pair_list[k]], reset_delay[pair_list[k]],
                   edge_from_launch[pair_list[k]], edge_from_launch[pair_list[k]] - reset_delay[pair_list[k]]);
        else
          $display("RESET delay %s %0d %s no change from the reset", scenario(), pair_list[k], pair_names[pair_list[k]]);
    end

    // spread over a whole cycle, then the sweeps around each crossing
    if (activity == "switch") begin
      for (int s = 0; s < 2 * spread_phases; s++) begin
        offsets.push_back(20.0 + 300.0 * s / spread_phases);
        focus.push_back(-1);
        kinds.push_back(SPREAD);
      end
    end else begin
      primary = -1;
      foreach (pair_list[k])
        if (delay_known[pair_list[k]] && primary < 0)
          primary = pair_list[k];
      if (primary < 0) begin
        // no pin of the activity moves with this reset, so the phases
        // are spread over the cycle of the first pair's edge alone
        $display("RESET no crossing: %s changes none of the pins of the activity", reset_kind);
        primary = pair_list[0];
        center  = edge_from_launch[primary] - 0.5 * core_period();
        for (int s = 0; s < spread_phases; s++) begin
          offsets.push_back(center + core_period() * ((s + 0.37) / spread_phases - 0.5));
          focus.push_back(primary);
          kinds.push_back(SPREAD);
        end
      end else begin
        center = edge_from_launch[primary] - reset_delay[primary];
        for (int s = 0; s < spread_phases; s++) begin
          offsets.push_back(center + core_period() * ((s + 0.37) / spread_phases - 0.5));
          focus.push_back(primary);
          kinds.push_back(SPREAD);
        end
        foreach (pair_list[k]) begin
          int i;
          i = pair_list[k];
          if (!delay_known[i])
            continue;
          center = edge_from_launch[i] - reset_delay[i];
          for (int ps = sweep_from_ps; ps <= sweep_to_ps; ps += step_ps) begin
            duplicate = 0;
            foreach (offsets[j])
              if (kinds[j] == SWEEP && offsets[j] > center + ps / 1000.0 - step_ps / 2000.0
                  && offsets[j] < center + ps / 1000.0 + step_ps / 2000.0)
                duplicate = 1;
            if (duplicate)
              continue;
            offsets.push_back(center + ps / 1000.0);
            focus.push_back(i);
            kinds.push_back(SWEEP);
          end
        end
      end
    end
    $display("RESET plan %0d phases after %0d calibration", offsets.size(), phase);

    foreach (offsets[k]) begin
      if (phase_limit > 0 && phase >= phase_limit)
        break;
      run_phase(kinds[k], offsets[k], focus[k]);
      phase++;
    end

    ping_check();
    finish_run();
  end

endmodule
