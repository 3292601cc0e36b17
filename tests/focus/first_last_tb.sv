// ---------------------------------------------------------------------------
// first_last_tb.sv  First and last element of each side and code
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module first_last_tb;

  import rlp_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real REF_LF_NS     = 13.020;
  localparam real HCLK_NS       = 20.0;
  localparam int  SEGMENTS      = 4;
  localparam int  SEGMENT_CELLS = 2;
  localparam int  SHIFT         = 11;
  localparam int  BEAT_SPACING  = PERIOD_HF / CHANNELS;
  localparam int  CASES         = 8;

  // Cells of a case: sets before the ping, sets from the first ping to the
  // second, sets after it
  localparam int  LEAD_SETS     = 4;
  localparam int  PING_SETS     = 10;
  localparam int  TAIL_SETS     = 3;

  // Core resets placed across the focusing of a cell, from RESET_FIRST to
  // RESET_LAST cycles around the arrival of its first beam word
  localparam int  RESET_FIRST   = -24;
  localparam int  RESET_LAST    = 24;
  localparam int  RESET_STEP    = 3;

  typedef struct {
    string name;
    int    code;
    int    element;
  } case_t;

  case_t cases [CASES] = '{
    '{"c0_e0",  0, 0}, '{"c0_e7",  0, 7}, '{"c0_e8",  0, 8}, '{"c0_e15", 0, 15},
    '{"c1_e0",  1, 0}, '{"c1_e7",  1, 7}, '{"c1_e8",  1, 8}, '{"c1_e15", 1, 15}
  };

  real          ref_hf_ns = 10.172;
  int           case_index;
  rlp_reference model;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  `include "rlp_dut.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit clocks_start = 0;

  initial begin : clock_hf
    wait (clocks_start);
    #1.3;
    forever
      #(ref_hf_ns / 2.0) ref_hf = ~ref_hf;
  end

  initial begin : clock_lf
    wait (clocks_start);
    #4.1;
    forever
      #(REF_LF_NS / 2.0) ref_lf = ~ref_lf;
  end

  initial begin : clock_bus
    wait (clocks_start);
    #7.7;
    forever
      #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  longint core_cycle = 0;

  always @(negedge ref_hf)
    core_cycle++;

  task automatic core_cycles(int count);
    repeat (count)
      @(negedge ref_hf);
  endtask

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %t: %s", $realtime, message);
    else if (errors == 41)
      $display("ERROR: further errors not printed");
  endfunction

  task automatic end_run();
    $display("SUMMARY case=%s words=%0d nonzero=%0d errors=%0d", case_index < 0 ? "all" : case_name(),
             words_checked, words_nonzero, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    #20ms;
    fail("watchdog: run did not finish");
    end_run();
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Drives at the falling edge of hclk and samples a quarter period later,
  // one transfer at a time.
  task automatic ahb_transfer(bit write, logic [11:0] addr, logic [31:0] data,
                              output logic [31:0] rdata, output bit error);
    int waits;
    @(negedge hclk);
    ahb_hsel   = 1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    ahb_haddr  = addr;

    @(negedge hclk);
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    if (write)
      ahb_hwdata = data;

    waits = 0;
    forever begin
      #(HCLK_NS / 4.0);
      if (ahb_hreadyout === 1'b1)
        break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("AHB access to 0x%03h never completed", addr));
        end_run();
      end
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp === 1'b1;
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(1, addr, data, rdata, error);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, addr));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb_transfer(0, addr, '0, data, error);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", addr));
  endtask

  task automatic poll_bit(logic [11:0] addr, int bit_index, bit value, string what);
    logic [31:0] data;
    for (int k = 0; k < 200; k++) begin
      reg_read(addr, data);
      if (data[bit_index] === value)
        return;
      core_cycles(8);
    end
    fail($sformatf("timed out waiting for %s", what));
    end_run();
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, data, value));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Code 0 is a chirp and code 1 a tone, both under a raised envelope
  function automatic logic [19:0] tap_word(int code, int t);
    real envelope;
    real angle;
    int  tap_i;
    int  tap_q;
    envelope = 280.0 + 220.0 * $sin(3.14159265 * real'(t) / real'(TAPS_HF));
    if (code == 0)
      angle = 3.14159265 * 0.41 * real'(t * t) / real'(TAPS_HF);
    else
      angle = 2.0 * 3.14159265 * 0.07 * real'(t);
    tap_i = clamp(round_nearest(envelope * $cos(angle)), -512, 511);
    tap_q = clamp(round_nearest(envelope * $sin(angle)), -512, 511);
    return {tap_q[9:0], tap_i[9:0]};
  endfunction

  // Every channel has its own swing and rotation rate
  function automatic void make_sample(longint set_number, int ch, output int sample_i, output int sample_q);
    real swing;
    real envelope;
    real angle;
    swing    = $sin(0.23 * real'(set_number) + 0.9 * real'(ch));
    envelope = 1500.0 * (0.35 + 0.65 * swing * swing);
    angle    = 0.41 * real'(set_number) * real'(ch + 1) + 0.67 * real'(ch);
    sample_i = clamp(round_nearest(envelope * $cos(angle)) + 37 * ch - 280, -2048, 2047);
    sample_q = clamp(round_nearest(envelope * $sin(angle)) - 29 * ch + 210, -2048, 2047);
  endfunction

  // Seed entry of a case. Each element, segment and case has its own delay,
  // fraction, phase, differences and weight. The active element starts
  // segment 0 below one sample with a rising delay, so that it reads the
  // newest sample from the first cell after a reset on.
  function automatic logic [31:0] seed_word(int index, int segment, int element, int word);
    int whole;
    int fraction;
    int delay;
    int ddelay;
    int dddelay;
    int phase;
    int dphase;
    int ddphase;
    int weight;
    bit active;
    active   = element == cases[index].element;
    whole    = 1 + (element + 2 * segment + index) % 4;
    fraction = 24 + (23 * element + 41 * segment + 7 * index) % 208;
    ddelay   = (element % 2 ? -1 : 1) * (5000 + 1500 * element + 700 * segment);
    dddelay  = (977 * element + 331 * segment) % 4000 - 2000;
    if (active && segment == 0) begin
      whole  = 0;
      ddelay = 4000 + 900 * index;
    end
    delay    = whole * 2048 + fraction * 8 + element % 8;
    phase    = (4099 * element + 10007 * segment + 333 * index + 1234) % 65536;
    dphase   = (1237 * element + 571 * segment) % 30000 - 15000;
    ddphase  = (3331 * element + 1777 * segment) % 20000 - 10000;
    weight   = 200 + (53 * element + 97 * segment + 31 * index) % 800;
    case (word)
      0:       return {16'(phase), 16'(delay)};
      1:       return {16'(dphase), 16'(ddelay)};
      2:       return {16'(ddphase), 16'(dddelay)};
      default: return {15'h0, active, 6'h0, 10'(weight)};
    endcase
  endfunction

  // ==========================================================================
  // Beam receiver
  // ==========================================================================

  cell_t       expected [$];
  int          word_position = 0;
  longint      set_number    = 0;
  longint      last_beat_cycle [$];
  int          latency       = -1;
  int          words_checked = 0;
  int          words_nonzero = 0;

  function automatic string case_name();
    return case_index < 0 ? "setup" : cases[case_index].name;
  endfunction

  function automatic string element_name(int code, int side);
    if (case_index >= 0 && code == cases[case_index].code && side == cases[case_index].element / 8)
      return $sformatf("%0d", cases[case_index].element);
    return "none";
  endfunction

  function automatic void word_received(logic [31:0] data, logic [1:0] index);
    int code;
    int side;
    code = word_position / 2;
    side = word_position % 2;
    if (int'(index) != word_position)
      fail($sformatf("case %s: beam word %0d of a cell carries beam_index %0d", case_name(),
                     word_position, index));
    if (expected.size() == 0) begin
      fail($sformatf("case %s: beam word 0x%08h with no range cell expected", case_name(), data));
      return;
    end
    words_checked++;
    if (expected[0].words[word_position] != 0)
      words_nonzero++;
    if (data !== expected[0].words[word_position])
      fail($sformatf("case %s: code %0d side %0d element %s range cell %0d: got 0x%08h, expected 0x%08h",
                     case_name(), code, side, element_name(code, side), expected[0].index,
                     data, expected[0].words[word_position]));

    // cycles from the last beat of the first set to its first beam word
    if (word_position == 0 && last_beat_cycle.size() > 0) begin
      if (latency < 0)
        latency = int'(core_cycle - last_beat_cycle[0]);
      void'(last_beat_cycle.pop_front());
    end

    word_position++;
    if (word_position == 4) begin
      word_position = 0;
      void'(expected.pop_front());
    end
  endfunction

  initial begin : receiver
    wait (clocks_start);
    forever begin
      @(negedge ref_hf);
      #(ref_hf_ns / 4.0);
      if (rst_n) begin
        if ($isunknown(beam_valid))
          fail("beam_valid is unknown");
        else if (beam_valid && beam_ready)
          word_received(beam_data, beam_index);
      end
    end
  end

  // ==========================================================================
  // Sample input
  // ==========================================================================

  task automatic send_set(bit ping, bit code);
    int     sample_i [CHANNELS];
    int     sample_q [CHANNELS];
    cell_t  result;
    logic [5:0] user;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      make_sample(set_number, ch, sample_i[ch], sample_q[ch]);
      user = ch == 0 ? {code, ping, 4'h0} : {2'b00, 4'(ch)};
      @(negedge ref_hf);
      s_axis_tvalid = 1;
      s_axis_tdata  = {4'h0, 12'(sample_q[ch]), 4'h0, 12'(sample_i[ch])};
      s_axis_tuser  = user;
      #(ref_hf_ns / 4.0);
      if (s_axis_tready !== 1'b1)
        fail($sformatf("beat of channel %0d of set %0d not accepted", ch, set_number));
      if (ch == CHANNELS - 1)
        last_beat_cycle.push_back(core_cycle);
      @(negedge ref_hf);
      s_axis_tvalid = 0;
      core_cycles(BEAT_SPACING - 2);
    end
    model.process_set(sample_i, sample_q, ping, code, result);
    expected.push_back(result);
    if (model.unwritten_reads != 0) begin
      fail($sformatf("range cell %0d uses tap or seed words that the bench never wrote", result.index));
      model.unwritten_reads = 0;
    end
    set_number++;
  endtask

  task automatic send_sets(int count, bit ping = 0, bit code = 0);
    for (int k = 0; k < count; k++)
      send_set(ping && k == 0, code);
  endtask

  task automatic drain(string what);
    int cycles;
    cycles = 0;
    while (expected.size() > 0 && cycles < 4 * PERIOD_HF) begin
      @(negedge ref_hf);
      cycles++;
    end
    if (expected.size() > 0)
      fail($sformatf("case %s: %0d range cells never arrived %s, from cell %0d on", case_name(),
                     expected.size(), what, expected[0].index));
    expected.delete();
    word_position = 0;
    last_beat_cycle.delete();
  endtask

  // ==========================================================================
  // Setup
  // ==========================================================================

  // A core reset drops every cell still in the pipeline or the FIFO.
  task automatic core_reset_assert();
    rst_n = 0;
    model.core_reset();
    expected.delete();
    last_beat_cycle.delete();
    word_position = 0;
    set_number    = 0;
  endtask

  task automatic wait_core_ready();
    poll_bit(REG_STATUS, STATUS_CORE_RESET, 0, "STATUS.CORE_RESET = 0");
    core_cycles(530);
  endtask

  task automatic core_reset();
    @(negedge ref_hf);
    core_reset_assert();
    core_cycles(20);
    rst_n = 1;
    wait_core_ready();
  endtask

  task automatic power_on();
    core_cycles(4);
    hresetn = 1;
    core_cycles(4);
    rst_n = 1;
    wait_core_ready();
    reg_write(REG_MODE, 32'h0);
    reg_expect(REG_MODE, 32'h0, "MODE after the HF setup");
    reg_expect(REG_CORE_STATUS, 32'h0, "CORE_STATUS after power-on");
  endtask

  // The same taps go into both banks, so that the active bank after a core
  // reset holds them too.
  task automatic load_taps();
    for (int bank = 0; bank < 2; bank++) begin
      for (int code = 0; code < 2; code++)
        for (int t = 0; t < TAPS_HF; t++) begin
          reg_write(WINDOW_TAPS + 12'(4 * (code * 128 + t)), {12'h0, tap_word(code, t)});
          model.tap_write(code * 128 + t, tap_word(code, t));
        end
      if (bank == 0) begin
        reg_write(REG_SWAP, 32'h0);
        model.swap_request(0, 0);
        reg_expect(REG_CORE_STATUS, 32'h4, "CORE_STATUS after the idle swap");
      end
    end
  endtask

  task automatic load_seeds();
    logic [31:0] data;
    for (int segment = 0; segment < SEGMENTS; segment++)
      for (int element = 0; element < CHANNELS; element++)
        for (int word = 0; word < 4; word++) begin
          data = seed_word(case_index, segment, element, word);
          reg_write(WINDOW_SEEDS + 12'(4 * (segment * 64 + element * 4 + word)), data);
          model.seed_write(segment * 64 + element * 4 + word, data);
        end
  endtask

  task automatic start_run();
    reg_write(REG_SCALE, SHIFT);
    reg_write(REG_SEGMENT_CELLS, SEGMENT_CELLS);
    model.scale_shift   = SHIFT;
    model.segment_cells = SEGMENT_CELLS;
    reg_write(REG_CONTROL, 32'h1);
  endtask

  task automatic stop_run(string what);
    reg_write(REG_CONTROL, 32'h0);
    poll_bit(REG_CORE_STATUS, CORE_BUSY, 0, "CORE_STATUS.BUSY = 0");
    drain(what);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  // Pings of the case's code alone, so that the other code stays invalid and
  // its beams zero. Segments change every SEGMENT_CELLS cells, and a second
  // ping reseeds from segment 0.
  task automatic ping_run();
    bit code;
    code = cases[case_index].code;
    start_run();
    send_sets(LEAD_SETS);
    send_sets(PING_SETS, 1, code);
    send_sets(TAIL_SETS, 1, code);
    stop_run("after the pings");
    reg_expect(REG_CELL_COUNT, 32'(model.sample_index), "CELL_COUNT");
  endtask

  // A core reset that lands while a cell is focused must leave nothing of
  // that cell in the next one. Each reset interrupts the second cell of a
  // ping, and the first cell after the reset is checked whole.
  task automatic reset_sweep();
    longint last_beat;
    for (int offset = RESET_FIRST; offset <= RESET_LAST; offset += RESET_STEP) begin
      start_run();
      send_sets(2, 1, cases[case_index].code);
      last_beat = last_beat_cycle[$];
      while (core_cycle < last_beat + latency + offset)
        @(negedge ref_hf);
      core_reset_assert();
      core_cycles(20);
      rst_n = 1;
      wait_core_ready();
    end
    start_run();
    send_sets(2, 1, cases[case_index].code);
    stop_run("after the core resets");
  endtask

  task automatic run_case(int index);
    case_index = index;
    $display("CASE %s: code %0d element %0d", cases[index].name, cases[index].code, cases[index].element);
    core_reset();
    latency = -1;
    load_seeds();
    ping_run();
    if (latency < 0) begin
      fail($sformatf("case %s: no beam latency measured", cases[index].name));
      return;
    end
    $display("CASE %s: %0d cycles from the last beat to the first beam word", cases[index].name, latency);
    reset_sweep();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    string name;
    int    selected;
    if (!$value$plusargs("case=%s", name))
      name = "all";
    void'($value$plusargs("period_ns=%f", ref_hf_ns));
    $timeformat(-9, 1, " ns", 12);
    case_index = -1;
    selected   = -1;
    foreach (cases[k])
      if (cases[k].name == name)
        selected = k;
    if (name != "all" && selected < 0) begin
      fail($sformatf("unknown case %s", name));
      end_run();
    end

    model = new();
    clocks_start = 1;
    power_on();
    load_taps();
    for (int k = 0; k < CASES; k++)
      if (selected < 0 || selected == k)
        run_case(k);
    if (selected < 0)
      case_index = -1;
    end_run();
  end

endmodule
