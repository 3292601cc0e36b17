// ---------------------------------------------------------------------------
// umpqua_rlp_tb.sv  Self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module umpqua_rlp_tb;

  import rlp_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string        test_name;
  int           seed;
  real          period_hf;
  real          period_lf;
  real          period_bus;
  real          watchdog_ns = 0.0;

  rlp_random    rng;
  rlp_random    traffic_rng;
  rlp_random    ready_rng;
  rlp_reference model;
  rlp_bus_registers bus_model;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        ref_hf;
  logic        ref_lf;
  logic        rst_n;
  logic [31:0] s_axis_tdata;
  logic [5:0]  s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [31:0] beam_data;
  logic [1:0]  beam_index;
  logic        beam_valid;
  logic        beam_ready;
  logic        hclk;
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

  // The block is the only slave, so the bus ready is its own ready.
  assign ahb_hready = ahb_hreadyout;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Flags that processes wait on start from their declaration, because the
  // netlist runs start every other variable at random.
  int          errors      = 0;
  bit          verbose     = 0;
  bit          test_start  = 0;
  bit          monitors_on = 0;
  bit          bench_lf;
  bit          clock_settled;

  // input staging
  bit          run_state;
  bit          set_open;
  int          next_channel;
  int          staged_i [CHANNELS];
  int          staged_q [CHANNELS];
  bit          staged_ping;
  bit          staged_code;
  longint      beats_accepted;
  longint      sets_completed;
  longint      drop_set_number;
  bit          sequence_error_seen;
  bit          overrun_seen;

  // traffic plan
  longint      sets_offered;
  longint      ping_base;
  int          ping_interval;
  real         sample_amplitude;
  int          sample_noise;

  // beam receiver
  cell_t       expected [$];
  bit          overflow_allowed;
  int          ready_percent;
  bit          ready_held_low;
  int          word_position;
  logic [31:0] received_words [4];
  longint      cells_received;
  longint      cells_dropped;

  // cycles since IRQ_ENABLE was last nonzero
  int          irq_enable_zero_cycles;

  // stimulus tables
  logic [19:0] tap_table  [4][2][128];
  logic [31:0] seed_table [2][256];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %t: %s", $realtime, message);
    else if (errors == 41)
      $display("ERROR: further errors not printed");
  endfunction

  function automatic void note(string message);
    $display("NOTE  %t: %s", $realtime, message);
  endfunction

  task automatic end_run();
    $display("SUMMARY test=%s seed=%0d sets=%0d cells_received=%0d cells_dropped=%0d beats=%0d errors=%0d",
             test_name, seed, sets_completed, cells_received, cells_dropped, beats_accepted, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic abort_run(string message);
    fail(message);
    end_run();
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real phase_hf;
  real phase_lf;
  real phase_bus;
  bit  clocks_start = 0;

  initial begin : clock_hf
    ref_hf = 0;
    wait (clocks_start);
    #(phase_hf);
    forever
      #(period_hf / 2.0) ref_hf = ~ref_hf;
  end

  initial begin : clock_lf
    ref_lf = 0;
    wait (clocks_start);
    #(phase_lf);
    forever
      #(period_lf / 2.0) ref_lf = ~ref_lf;
  end

  // The scan clock runs in the reset runs while test_mode stays 0, so that
  // a functional root that passes scan_clk shows up as wrong beams.
  localparam real PERIOD_SCAN = 40.0;
  bit             scan_clock_runs = 0;

  initial begin : clock_scan
    wait (clocks_start);
    if (scan_clock_runs) begin
      forever
        #(PERIOD_SCAN / 2.0) scan_clk = ~scan_clk;
    end
  end

  initial begin : clock_bus
    hclk = 0;
    wait (clocks_start);
    #(phase_bus);
    forever
      #(period_bus / 2.0) hclk = ~hclk;
  end

  task automatic core_edge();
    if (bench_lf)
      @(negedge ref_lf);
    else
      @(negedge ref_hf);
  endtask

  function automatic real core_quarter();
    return (bench_lf ? period_lf : period_hf) / 4.0;
  endfunction

  task automatic core_cycles(int count);
    repeat (count)
      core_edge();
  endtask

  task automatic bus_cycles(int count);
    repeat (count)
      @(negedge hclk);
  endtask

  // ==========================================================================
  // Stimulus generation
  // ==========================================================================

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Table 0 is the survey's pair of codes, tables 1 to 3 are replacements.
  function automatic void make_tap_tables();
    real angle;
    real envelope;
    real rate;
    int  tap_i;
    int  tap_q;
    for (int table_index = 0; table_index < 4; table_index++)
      for (int code = 0; code < 2; code++)
        for (int t = 0; t < 128; t++) begin
          envelope = 300.0 + 200.0 * $sin(3.14159265 * real'(t) / 120.0);
          rate     = 0.35 + 0.12 * real'(table_index) + 0.05 * rng.fraction();
          if (code == 0)
            angle = 3.14159265 * rate * real'(t * t) / 120.0;
          else
            angle = 2.0 * 3.14159265 * (0.06 + 0.02 * real'(table_index)) * real'(t);
          tap_i = clamp(round_nearest(envelope * $cos(angle)) + rng.range(-4, 4), -512, 511);
          tap_q = clamp(round_nearest(envelope * $sin(angle)) + rng.range(-4, 4), -512, 511);
          tap_table[table_index][code][t] = {tap_q[9:0], tap_i[9:0]};
        end
  endfunction

  // Delays start between 0.25 and 22 samples and only grow from short ones,
  // which keeps the integer part within 0 to 30 over a ping.
  function automatic void make_seed_tables();
    int delay;
    int ddelay;
    int dddelay;
    int base;
    for (int table_index = 0; table_index < 2; table_index++)
      for (int segment = 0; segment < 4; segment++)
        for (int element = 0; element < CHANNELS; element++) begin
          base    = segment * 64 + element * 4;
          delay   = rng.range(512, 22 * 2048);
          ddelay  = rng.range(delay < 6 * 2048 ? 0 : -12000, 12000);
          dddelay = rng.range(delay < 6 * 2048 ? 0 : -32768, 32767);
          seed_table[table_index][base]     = {16'(rng.word()), 16'(delay)};
          seed_table[table_index][base + 1] = {16'(rng.word()), 16'(ddelay)};
          seed_table[table_index][base + 2] = {16'(rng.word()), 16'(dddelay)};
          seed_table[table_index][base + 3] = {15'h0, rng.chance(85), 6'h0, 10'(rng.range(0, 1023))};
        end
  endfunction

  function automatic void make_sample(longint set_number, int ch, output int sample_i, output int sample_q);
    real envelope;
    real angle;
    real swing;
    swing    = $sin(0.21 * real'(set_number) + 0.9 * real'(ch));
    envelope = sample_amplitude * (0.3 + 0.7 * swing * swing);
    angle    = 0.37 * real'(set_number) * real'(ch + 1) + 0.61 * real'(ch);
    sample_i = clamp(round_nearest(envelope * $cos(angle)) + traffic_rng.range(-sample_noise, sample_noise),
                     -2048, 2047);
    sample_q = clamp(round_nearest(envelope * $sin(angle)) + traffic_rng.range(-sample_noise, sample_noise),
                     -2048, 2047);
  endfunction

  function automatic void ping_of_set(longint set_number, output bit ping, output bit code);
    longint relative;
    relative = set_number - ping_base;
    ping     = 0;
    code     = 0;
    if (ping_interval > 0 && relative >= 0) begin
      if (relative % ping_interval == 0) begin
        ping = 1;
        code = 0;
      end else if (relative % ping_interval == ping_interval / 2) begin
        ping = 1;
        code = 1;
      end
    end
  endfunction

  // next set carries a ping start of the given code
  function automatic void ping_next(bit code);
    ping_base = sets_offered - (code ? ping_interval / 2 : 0);
  endfunction

  // ==========================================================================
  // Input staging model
  // ==========================================================================

  function automatic void input_reset();
    set_open       = 0;
    next_channel   = 0;
    run_state      = 0;
    beats_accepted = 0;
  endfunction

  function automatic void complete_set();
    cell_t cell_value;
    sets_completed++;
    if (sets_completed == drop_set_number) begin
      overrun_seen = 1;
      note("set discarded as an overrun");
      return;
    end
    model.process_set(staged_i, staged_q, staged_ping, staged_code, cell_value);
    expected.push_back(cell_value);
    if (model.unwritten_reads != 0) begin
      fail($sformatf("range cell %0d uses tap or seed words that the bench never wrote", cell_value.index));
      model.unwritten_reads = 0;
    end
  endfunction

  function automatic void beat_accepted(logic [31:0] data, logic [5:0] user);
    int ch;
    beats_accepted++;
    if (!run_state) begin
      set_open     = 0;
      next_channel = 0;
      return;
    end
    ch = int'(user[3:0]);
    if (ch == 0) begin
      if (set_open)
        sequence_error_seen = 1;
      set_open     = 1;
      next_channel = 1;
      staged_ping  = user[4];
      staged_code  = user[5];
      staged_i[0]  = int'($signed(data[11:0]));
      staged_q[0]  = int'($signed(data[27:16]));
    end else if (set_open && ch == next_channel) begin
      staged_i[ch] = int'($signed(data[11:0]));
      staged_q[ch] = int'($signed(data[27:16]));
      next_channel++;
      if (ch == 15) begin
        set_open     = 0;
        next_channel = 0;
        complete_set();
      end
    end else begin
      set_open            = 0;
      next_channel        = 0;
      sequence_error_seen = 1;
    end
  endfunction

  // ==========================================================================
  // Sample input driver
  // ==========================================================================

  task automatic offer_beat(logic [31:0] data, logic [5:0] user);
    core_edge();
    s_axis_tvalid = 1;
    s_axis_tdata  = data;
    s_axis_tuser  = user;
    #(core_quarter());
    if (s_axis_tready === 1'b1)
      beat_accepted(data, user);
  endtask

  task automatic idle_cycles(int count);
    repeat (count) begin
      core_edge();
      s_axis_tvalid = 0;
    end
  endtask

  // Bits outside the sample fields carry noise, since the block ignores them.
  function automatic logic [31:0] beat_data(int sample_i, int sample_q);
    logic [31:0] noise;
    noise = traffic_rng.word();
    return {noise[31:28], 12'(sample_q), noise[15:12], 12'(sample_i)};
  endfunction

  function automatic logic [5:0] beat_user(int ch, bit ping, bit code);
    logic [1:0] noise;
    if (ch == 0)
      return {code, ping, 4'h0};
    noise = 2'(traffic_rng.range(0, 3));
    return {noise, 4'(ch)};
  endfunction

  task automatic send_channel(longint set_number, int ch, bit ping, bit code);
    int sample_i;
    int sample_q;
    make_sample(set_number, ch, sample_i, sample_q);
    offer_beat(beat_data(sample_i, sample_q), beat_user(ch, ping, code));
  endtask

  // One set spread over a sample period, or sixteen beats back to back.
  task automatic send_set(bit burst = 0);
    int     gap;
    int     offsets [CHANNELS];
    int     period_cycles;
    int     cycle;
    bit     ping;
    bit     code;
    longint set_number;
    period_cycles = bench_lf ? PERIOD_LF : PERIOD_HF;
    gap           = period_cycles / CHANNELS;
    set_number    = sets_offered;
    sets_offered++;
    ping_of_set(set_number, ping, code);
    for (int ch = 0; ch < CHANNELS; ch++)
      offsets[ch] = burst ? ch : ch * gap + traffic_rng.range(0, gap - 2);
    cycle = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      idle_cycles(offsets[ch] - cycle);
      send_channel(set_number, ch, ping, code);
      cycle = offsets[ch] + 1;
    end
    if (!burst)
      idle_cycles(period_cycles - cycle);
  endtask

  task automatic send_sets(int count);
    repeat (count)
      send_set();
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  function automatic void core_reset_effects();
    model.core_reset();
    expected.delete();
    input_reset();
    word_position = 0;
  endfunction

  task automatic core_reset_assert();
    rst_n = 0;
    core_reset_effects();
  endtask

  task automatic core_reset_pulse(int cycles);
    core_edge();
    core_reset_assert();
    core_cycles(cycles);
    rst_n = 1;
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          check_response;
    bit          expect_error;
    bit          check_data;
    logic [31:0] expected;
    logic [31:0] mask;
    string       name;
  } ahb_request_t;

  typedef struct {
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    int          waits;
    logic        irq;
  } ahb_result_t;

  ahb_request_t ahb_requests [$];
  ahb_result_t  ahb_results  [$];

  // reset injected into a transfer (1 for hresetn, 2 for rst_n)
  int           inject_kind = 0;
  int           inject_transfer;
  int           inject_wait;
  int           inject_hold;
  bit           inject_done;

  function automatic void bus_idle();
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize  = 3'd2;
    ahb_haddr  = '0;
  endfunction

  function automatic void bus_reset_effects();
    bus_model.bus_reset();
    irq_enable_zero_cycles = 0;
  endfunction

  function automatic void queue_transfer(bit write, logic [11:0] addr, logic [31:0] data,
                                         logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10);
    ahb_request_t request;
    request.write = write;
    request.addr  = addr;
    request.data  = data;
    request.size           = size;
    request.trans          = trans;
    request.check_response = 0;
    request.expect_error   = 0;
    request.check_data     = 0;
    request.expected       = '0;
    request.mask           = '0;
    request.name           = "";
    ahb_requests.push_back(request);
  endfunction

  function automatic void queue_checked(bit write, logic [11:0] addr, logic [31:0] data, bit expect_error,
                                        bit check_data = 0, logic [31:0] value = '0,
                                        logic [31:0] mask = '1, string name = "");
    queue_transfer(write, addr, data);
    ahb_requests[$].check_response = 1;
    ahb_requests[$].expect_error   = expect_error;
    ahb_requests[$].check_data     = check_data;
    ahb_requests[$].expected       = value;
    ahb_requests[$].mask           = mask;
    ahb_requests[$].name           = name;
  endfunction

  function automatic string response_name(bit error);
    return error ? "ERROR" : "OKAY";
  endfunction

  function automatic void check_transfer(ahb_request_t request, ahb_result_t result);
    if (request.check_response && result.error != request.expect_error)
      fail($sformatf("%s 0x%03h%s got %s, expected %s", request.write ? "write" : "read", request.addr,
                     request.write ? $sformatf(" = 0x%08h", request.data) : "",
                     response_name(result.error), response_name(request.expect_error)));
    if (!result.error && result.waits != 0 && request.addr[11:2] inside {REG_ID[11:2], REG_STATUS[11:2], REG_IRQ_ENABLE[11:2]})
      fail($sformatf("hclk register 0x%03h answered after %0d wait states", request.addr, result.waits));
    if (request.check_data && (result.rdata & request.mask) !== (request.expected & request.mask))
      fail($sformatf("%s (0x%03h) read 0x%08h, expected 0x%08h under mask 0x%08h", request.name,
                     request.addr, result.rdata, request.expected, request.mask));
    if (request.write && request.addr[11:2] == REG_IRQ_ENABLE[11:2] && !result.error) begin
      bus_model.irq_enable_write(request.data);
      irq_enable_zero_cycles = 0;
    end
    if (request.write && request.addr[11:2] == REG_STATUS[11:2] && !result.error)
      bus_model.status_write(request.data);
  endfunction

  // The master is one process, and callers hand it a batch of queued
  // transfers. With aligned set, the caller already stands at a falling edge
  // of hclk and the first address phase is driven there. An injected hresetn
  // abandons the transfer and ends the batch at the falling edge of its
  // release, so that the caller can use the first cycle after it.
  int ahb_batches_started = 0;
  int ahb_batches_done    = 0;
  bit ahb_batch_aligned   = 0;

  task automatic ahb_run(bit aligned = 0);
    ahb_batch_aligned = aligned;
    ahb_batches_started++;
    wait (ahb_batches_done == ahb_batches_started);
  endtask

  initial begin : ahb_master
    ahb_result_t result;
    int          issued;
    int          data_index;
    int          cycles;
    bit          first;
    forever begin
      wait (ahb_batches_started != ahb_batches_done);
      issued     = 0;
      data_index = -1;
      cycles     = 0;
      first      = 1;
      ahb_results.delete();
      result.rdata   = '0;
      result.error   = 0;
      result.aborted = 0;
      result.waits   = 0;
      result.irq     = 1'bx;
      foreach (ahb_requests[k])
        ahb_results.push_back(result);

      while (issued < ahb_requests.size() || data_index >= 0) begin
        if (!(ahb_batch_aligned && first))
          @(negedge hclk);
        first = 0;

        // reset injection
        if (inject_kind != 0 && !inject_done && data_index == inject_transfer &&
            ahb_results[data_index].waits == inject_wait) begin
          inject_done = 1;
          if (inject_kind == 1) begin
            hresetn = 0;
            bus_idle();
            bus_reset_effects();
            ahb_results[data_index].aborted = 1;
            data_index = -1;
            bus_cycles(inject_hold);
            hresetn = 1;
            break;
          end else begin
            core_reset_assert();
            fork
              begin
                core_cycles(inject_hold);
                rst_n = 1;
              end
            join_none
          end
        end

        // data and address phases
        if (data_index >= 0 && ahb_requests[data_index].write)
          ahb_hwdata = ahb_requests[data_index].data;
        if (issued < ahb_requests.size()) begin
          ahb_hsel   = 1;
          ahb_htrans = ahb_requests[issued].trans;
          ahb_hwrite = ahb_requests[issued].write;
          ahb_hsize  = ahb_requests[issued].size;
          ahb_haddr  = ahb_requests[issued].addr;
        end else begin
          bus_idle();
        end

        #(period_bus / 4.0);
        if (ahb_hreadyout === 1'b1) begin
          if (data_index >= 0) begin
            ahb_results[data_index].rdata = ahb_hrdata;
            ahb_results[data_index].error = ahb_hresp;
            ahb_results[data_index].irq   = ahb_irq;
            check_transfer(ahb_requests[data_index], ahb_results[data_index]);
            data_index = -1;
          end
          if (issued < ahb_requests.size() && hresetn) begin
            data_index = issued;
            issued++;
          end
        end else if (data_index >= 0) begin
          ahb_results[data_index].waits++;
        end

        cycles++;
        if (cycles > 2000)
          abort_run("AHB transfer never completed");
      end
      ahb_requests.delete();
      ahb_batches_done++;
    end
  end

  task automatic ahb_single(bit write, logic [11:0] addr, logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output int waits);
    queue_transfer(write, addr, data);
    ahb_run();
    rdata = ahb_results[0].rdata;
    error = ahb_results[0].error;
    waits = ahb_results[0].waits;
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    queue_checked(1, addr, data, expect_error);
    ahb_run();
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    queue_checked(0, addr, '0, expect_error);
    ahb_run();
    data = ahb_results[0].rdata;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF,
                            string name = "");
    queue_checked(0, addr, '0, 0, 1, value, mask, name);
    ahb_run();
  endtask

  // ID fields
  function automatic void id_check(logic [31:0] data, string name);
    string whole;
    whole = $sformatf("(ID 0x%08h, expected 0x%08h)", data, ID_VALUE);
    if (data[31:16] !== ID_CODE)
      fail($sformatf("%s CODE read 0x%04h, expected 0x%04h %s", name, data[31:16], ID_CODE, whole));
    if (data[15:8] !== ID_VERSION)
      fail($sformatf("%s VERSION read 0x%02h, expected 0x%02h %s", name, data[15:8], ID_VERSION, whole));
    if (data[7:0] !== ID_REVISION)
      fail($sformatf("%s REVISION read 0x%02h, expected 0x%02h %s", name, data[7:0], ID_REVISION, whole));
  endfunction

  task automatic id_expect(logic [11:0] addr, string name);
    logic [31:0] data;
    reg_read(addr, data);
    id_check(data, $sformatf("%s (0x%03h)", name, addr));
  endtask

  task automatic poll_bit(logic [11:0] addr, int bit_index, bit value, int attempts, string what);
    logic [31:0] data;
    for (int k = 0; k < attempts; k++) begin
      reg_read(addr, data);
      if (data[bit_index] === value)
        return;
      bus_cycles(4);
    end
    abort_run($sformatf("timed out waiting for %s", what));
  endtask

  task automatic wait_core_out_of_reset();
    poll_bit(REG_STATUS, STATUS_CORE_RESET, 0, 200, "STATUS.CORE_RESET = 0");
  endtask

  // Callers clear switched when no switch has ended since the last clear or
  // bus reset, so that SWITCH_DONE must still read 0.
  task automatic wait_switch_done(bit lf, bit switched = 1);
    poll_bit(REG_STATUS, STATUS_SWITCHING, 0, 200, "STATUS.SWITCHING = 0");
    if (switched)
      bus_model.switch_finished();
    reg_expect(REG_STATUS, bus_model.status_value(0, 0, lf, 3'b000), 32'h0000_0046, "STATUS after a switch");
    reg_expect(REG_MODE, lf, 32'hFFFF_FFFF, "MODE after a switch");
    bench_lf            = lf;
    model.mode_lf       = lf;
    clock_settled       = 1;
  endtask

  task automatic wait_idle();
    poll_bit(REG_CORE_STATUS, CORE_BUSY, 0, 400, "CORE_STATUS.BUSY = 0");
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic load_code_taps(int table_index, int code, int count);
    for (int t = 0; t < count; t++) begin
      reg_write(WINDOW_TAPS + 12'(4 * (code * 128 + t)), {12'h0, tap_table[table_index][code][t]});
      model.tap_write(code * 128 + t, tap_table[table_index][code][t]);
    end
  endtask

  task automatic idle_swap(bit code = 0);
    reg_write(REG_SWAP, {31'h0, code});
    model.swap_request(code, 0);
    reg_expect(REG_CORE_STATUS, {29'h0, model.active_bank, 2'b00}, 32'h0000_0006, "CORE_STATUS after an idle swap");
  endtask

  // Loads the loading bank and makes it active. With both set, the other
  // bank is then given the same taps.
  task automatic load_taps(int table_index, int count, bit both = 0);
    load_code_taps(table_index, 0, count);
    load_code_taps(table_index, 1, count);
    idle_swap();
    if (both) begin
      load_code_taps(table_index, 0, count);
      load_code_taps(table_index, 1, count);
    end
  endtask

  task automatic load_seeds(int table_index, int segments);
    for (int word = 0; word < segments * 64; word++) begin
      reg_write(WINDOW_SEEDS + 12'(4 * word), seed_table[table_index][word]);
      model.seed_write(word, seed_table[table_index][word]);
    end
  endtask

  task automatic set_scale(int shift);
    reg_write(REG_SCALE, 32'(shift));
    model.scale_shift = shift;
  endtask

  task automatic set_segment_cells(int cells);
    reg_write(REG_SEGMENT_CELLS, 32'(cells));
    model.segment_cells = cells;
  endtask

  task automatic set_run(bit run);
    reg_write(REG_CONTROL, {31'h0, run});
    run_state = run;
    if (!run) begin
      set_open     = 0;
      next_channel = 0;
    end
  endtask

  task automatic start_survey(int shift, int cells);
    set_scale(shift);
    set_segment_cells(cells);
    set_run(1);
  endtask

  // Waits for every expected cell, then for the pipeline to go idle.
  task automatic drain_beams(int max_cycles = 4000);
    int cycles;
    cycles = 0;
    while (expected.size() > 0) begin
      core_edge();
      cycles++;
      if (cycles > max_cycles) begin
        fail($sformatf("%0d range cells never arrived, from cell %0d on", expected.size(), expected[0].index));
        expected.delete();
      end
    end
    core_cycles(64);
  endtask

  task automatic stop_survey();
    set_run(0);
    wait_idle();
    model.pipeline_idle();
    drain_beams();
  endtask

  task automatic check_counters();
    reg_expect(REG_BEAT_COUNT, 32'(beats_accepted), 32'hFFFF_FFFF, "BEAT_COUNT");
    reg_expect(REG_CELL_COUNT, 32'(model.sample_index), 32'hFFFF_FFFF, "CELL_COUNT");
  endtask

  task automatic check_core_status(logic [5:0] value, string name);
    reg_expect(REG_CORE_STATUS, {26'h0, value}, 32'hFFFF_FFFF, name);
  endtask

  // ==========================================================================
  // Power-on
  // ==========================================================================

  // After a core reset the core clears the history and delay banks for 512
  // cycles. Runs wait that out before idle-dependent accesses, so that the
  // idle state during the clearing is judged in one place only.
  task automatic wait_clearing();
    core_cycles(530);
  endtask

  task automatic power_on(bit wait_for_clearing = 1);
    rst_n         = 0;
    hresetn       = 0;
    s_axis_tvalid = 0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    beam_ready    = 0;
    ahb_hwdata    = '0;
    bus_idle();
    bus_reset_effects();
    core_reset_effects();
    bench_lf      = 0;
    clock_settled = 0;
    model.mode_lf = 0;
    bus_cycles(12);
    hresetn = 1;
    bus_cycles(3);
    rst_n = 1;
    bus_cycles(2);
    monitors_on = 1;
    wait_core_out_of_reset();
    poll_bit(REG_STATUS, STATUS_SWITCHING, 0, 200, "STATUS.SWITCHING = 0 after power-on");
    reg_expect(REG_STATUS, 0, 32'h0000_0040, "STATUS.SWITCH_DONE after power-on");
    reg_expect(REG_MODE, 0, 32'hFFFF_FFFF, "MODE after power-on");
    clock_settled = 1;
    if (wait_for_clearing)
      wait_clearing();
  endtask

  // ==========================================================================
  // Beam receiver
  // ==========================================================================

  function automatic string cell_text(logic [31:0] words [4]);
    return $sformatf("%08h %08h %08h %08h", words[0], words[1], words[2], words[3]);
  endfunction

  function automatic bit cell_equal(logic [31:0] words [4], cell_t cell_value);
    for (int k = 0; k < 4; k++)
      if (words[k] !== cell_value.words[k])
        return 0;
    return 1;
  endfunction

  function automatic void cell_received();
    int match;
    cells_received++;
    if (verbose)
      note($sformatf("cell received %s, next expected %0d %s", cell_text(received_words),
                     expected.size() > 0 ? expected[0].index : -1,
                     expected.size() > 0 ? cell_text(expected[0].words) : ""));
    if (expected.size() == 0) begin
      fail($sformatf("range cell received with none expected: %s", cell_text(received_words)));
      return;
    end
    if (!overflow_allowed) begin
      if (!cell_equal(received_words, expected[0]))
        fail($sformatf("range cell %0d: got %s, expected %s", expected[0].index,
                       cell_text(received_words), cell_text(expected[0].words)));
      void'(expected.pop_front());
      return;
    end

    // discarded cells leave a gap, so find the next cell that matches
    match = -1;
    foreach (expected[k])
      if (match < 0 && cell_equal(received_words, expected[k]))
        match = k;
    if (match < 0) begin
      fail($sformatf("range cell matches no expected cell from %0d on: %s",
                     expected[0].index, cell_text(received_words)));
      void'(expected.pop_front());
      return;
    end
    for (int k = 0; k < match; k++) begin
      void'(expected.pop_front());
      cells_dropped++;
    end
    void'(expected.pop_front());
  endfunction

  function automatic void word_received(logic [31:0] data, logic [1:0] index);
    if (int'(index) != word_position)
      fail($sformatf("beam word %0d carries beam_index %0d", word_position, index));
    received_words[word_position] = data;
    word_position++;
    if (word_position == 4) begin
      word_position = 0;
      cell_received();
    end
  endfunction

  initial begin : receiver
    bit          last_valid;
    bit          last_ready;
    logic [31:0] last_data;
    logic [1:0]  last_index;
    last_valid = 0;
    last_ready = 0;
    wait (monitors_on);
    forever begin
      core_edge();
      beam_ready = !ready_held_low && ready_rng.range(0, 99) < ready_percent;
      #(core_quarter());
      if (rst_n && clock_settled) begin
        if (last_valid && !last_ready) begin
          assert (beam_valid === 1'b1 && beam_data === last_data && beam_index === last_index)
          else fail("beam outputs changed while valid and not ready");
        end
        assert (!$isunknown(beam_valid))
        else fail("beam_valid is unknown");
        if (beam_valid === 1'b1 && beam_ready)
          word_received(beam_data, beam_index);
        last_valid = beam_valid === 1'b1;
        last_ready = beam_ready;
        last_data  = beam_data;
        last_index = beam_index;
      end else begin
        last_valid = 0;
      end
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // s_axis_tready is high whenever the core is out of reset
  initial begin : ready_monitor
    int  since_release;
    bit  was_high;
    since_release = 0;
    was_high      = 0;
    wait (monitors_on);
    forever begin
      core_edge();
      #(core_quarter());
      if (!rst_n) begin
        assert (s_axis_tready === 1'b0)
        else fail("s_axis_tready is not low during a core reset");
        since_release = 0;
        was_high      = 0;
      end else if (clock_settled) begin
        since_release++;
        if (since_release > 4 || was_high) begin
          assert (s_axis_tready === 1'b1)
          else fail("s_axis_tready is not high while the core is out of reset");
        end
        was_high = was_high || s_axis_tready === 1'b1;
      end
    end
  end

  // Core outputs move only on the selected reference's rising edge, which
  // also shows that the core clock source has not changed.
  realtime last_rise_hf;
  realtime last_rise_lf;
  realtime last_rise_bus;
  realtime last_core_reset_change;
  realtime last_bus_reset_change;

  always @(posedge ref_hf)
    last_rise_hf = $realtime;

  always @(posedge ref_lf)
    last_rise_lf = $realtime;

  always @(posedge hclk)
    last_rise_bus = $realtime;

  always @(rst_n)
    last_core_reset_change = $realtime;

  always @(hresetn)
    last_bus_reset_change = $realtime;

  always @(beam_valid or beam_data or beam_index or s_axis_tready) begin
    if (monitors_on && clock_settled && rst_n && $realtime != last_core_reset_change) begin
      assert ($realtime == (bench_lf ? last_rise_lf : last_rise_hf))
      else fail($sformatf("core output changed off the rising edge of ref_%s", bench_lf ? "lf" : "hf"));
    end
  end

  always @(ahb_irq) begin
    if (monitors_on && hresetn && $realtime != last_bus_reset_change) begin
      assert ($realtime == last_rise_bus)
      else fail("ahb_irq changed off the rising edge of hclk");
    end
  end

  // AHB responses: two-cycle ERROR, zero-wait IDLE, ready during reset
  initial begin : bus_monitor
    bit last_error_first;
    bit last_idle_phase;
    last_error_first = 0;
    last_idle_phase  = 0;
    wait (monitors_on);
    forever begin
      @(negedge hclk);
      #(period_bus / 4.0);
      if (!hresetn) begin
        assert (ahb_hreadyout === 1'b1)
        else fail("ahb_hreadyout is not high during hresetn");
        last_error_first = 0;
        last_idle_phase  = 0;
      end else begin
        assert (!$isunknown({ahb_hreadyout, ahb_hresp, ahb_irq}))
        else fail("an AHB control output is unknown");
        if (last_error_first) begin
          assert (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
          else fail("ERROR response not completed in its second cycle");
        end
        if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
          assert (last_error_first)
          else fail("ERROR response without its first cycle");
        end
        if (last_idle_phase) begin
          assert (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)
          else fail("IDLE or BUSY transfer not given a zero-wait OKAY");
        end
        last_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
        if (ahb_hreadyout === 1'b1)
          last_idle_phase = !(ahb_hsel && ahb_htrans[1]);

        // interrupt stays low while every enable has been clear
        if (bus_model.irq_enable == '0)
          irq_enable_zero_cycles++;
        else
          irq_enable_zero_cycles = 0;
        if (irq_enable_zero_cycles > 2) begin
          assert (ahb_irq === 1'b0)
          else fail("ahb_irq is high with every enable clear");
        end
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    abort_run("watchdog: run did not finish");
  end

  // ==========================================================================
  // Common run steps
  // ==========================================================================

  // taps for the current mode into one bank, seeds, then a running survey
  task automatic basic_setup(int segments, int shift, int cells, bit both_banks = 0);
    load_taps(0, model.taps_per_code(), both_banks);
    load_seeds(0, segments);
    start_survey(shift, cells);
  endtask

  task automatic report_mac_cycles(string figure, int expected_cycles, bit print_figure = 1);
    logic [31:0] data;
    reg_read(REG_MAC_CYCLES, data);
    if (print_figure)
      $display("FIGURE %s %0d", figure, data);
    else
      note($sformatf("MAC_CYCLES %0d", data));
    if (data != 32'(expected_cycles))
      fail($sformatf("MAC_CYCLES reads %0d, the schedule without a gap gives %0d", data, expected_cycles));
  endtask

  task automatic check_quiet_end(bit lf);
    check_counters();
    check_core_status({3'b000, model.active_bank, 2'b00}, "CORE_STATUS at the end");
    reg_expect(REG_STATUS, bus_model.status_value(0, 0, lf, 3'b000), 32'h0000_007F, "STATUS at the end");
  endtask

  // host reads while the survey runs
  task automatic poll_while_running(int sets);
    logic [31:0] data;
    int          cycles;
    cycles = sets * (bench_lf ? PERIOD_LF : PERIOD_HF);
    for (int k = 0; k < cycles / 2048; k++) begin
      core_cycles(2048);
      reg_read(REG_CORE_STATUS, data);
      if (data[CORE_BUSY] !== 1'b1 || data[5:3] !== 3'b000)
        fail($sformatf("CORE_STATUS reads 0x%02h while running", data[5:0]));
    end
  endtask

  // ==========================================================================
  // Test: sustained workloads
  // ==========================================================================

  task automatic test_workload(bit lf);
    logic [31:0] data;
    int          sets;
    power_on();
    ready_percent    = 96;
    sample_amplitude = 1200.0;

    if (lf) begin
      load_taps(0, TAPS_LF);
      reg_write(REG_MODE, 1);
      clock_settled = 0;
      wait_switch_done(1);
    end else begin
      load_taps(0, TAPS_HF);
    end
    load_seeds(0, 4);

    reg_write(REG_MAC_CYCLES, 32'h7FF);
    reg_expect(REG_MAC_CYCLES, 0, 32'hFFFF_FFFF, "MAC_CYCLES after a write");
    start_survey(lf ? 11 : 10, 3);
    reg_read(REG_CORE_STATUS, data);
    if (data[CORE_BUSY] !== 1'b1)
      fail("CORE_STATUS.BUSY is clear with RUN set");

    ping_interval = 12;
    ping_next(0);
    sets = lf ? 20 : 36;
    fork
      send_sets(sets);
      poll_while_running(sets - 2);
    join
    idle_cycles(1);
    drain_beams();
    report_mac_cycles(lf ? "lf_mac_cycles" : "hf_mac_cycles", lf ? 8 * TAPS_LF : 8 * TAPS_HF);
    stop_survey();
    check_quiet_end(lf);
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================

  // Offers channel-0 beats through the release and stops after the first
  // accepted one, which must come in the first cycle with tready high.
  task automatic beat_through_release(int reset_cycles);
    int  offered;
    bit  accepted;
    core_edge();
    core_reset_assert();
    fork
      begin
        core_cycles(reset_cycles);
        rst_n = 1;
      end
    join_none
    offered  = 0;
    accepted = 0;
    while (!accepted) begin
      core_edge();
      s_axis_tvalid = 1;
      s_axis_tdata  = beat_data(traffic_rng.range(-2048, 2047), traffic_rng.range(-2048, 2047));
      s_axis_tuser  = 6'h00;
      #(core_quarter());
      if (s_axis_tready === 1'b1) begin
        beat_accepted(s_axis_tdata, s_axis_tuser);
        accepted = 1;
      end
      offered++;
      if (offered > reset_cycles + 20)
        abort_run("s_axis_tready never rose after the core reset");
    end
    idle_cycles(1);
    if (offered <= reset_cycles)
      fail("a beat was accepted while rst_n was low");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    power_on();
    ready_percent    = 90;
    sample_amplitude = 900.0;
    basic_setup(2, 10, 5, 1);
    ping_interval = 10;
    ping_next(0);

    // short reset in mid-set, mid-traffic
    fork
      send_sets(9);
      begin
        core_cycles(8 * PERIOD_HF + 200);
        core_reset_pulse(3);
      end
    join
    idle_cycles(1);
    wait_core_out_of_reset();
    check_counters();

    // core accesses refused during a long reset
    core_edge();
    core_reset_assert();
    bus_cycles(6);
    reg_expect(REG_STATUS, 1, 32'h0000_0001, "STATUS.CORE_RESET during reset");
    reg_read(REG_CONTROL, data, 1);
    reg_write(REG_SCALE, 3, 1);
    reg_write(WINDOW_TAPS + 12'h010, 32'h000F_FFFF, 1);
    core_edge();
    rst_n = 1;
    wait_core_out_of_reset();
    reg_expect(REG_SCALE, 10, 32'hFFFF_FFFF, "SCALE after a write during reset");
    reg_expect(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after reset");
    check_counters();

    // a beat in the first core cycle after release is counted, none before
    beat_through_release(6);
    wait_core_out_of_reset();
    reg_expect(REG_BEAT_COUNT, 1, 32'hFFFF_FFFF, "BEAT_COUNT after the first beat");
    reg_expect(REG_CELL_COUNT, 0, 32'hFFFF_FFFF, "CELL_COUNT after reset");

    // reset before a CW ping
    start_survey(10, 5);
    ping_next(1);
    send_sets(12);
    fork
      send_sets(3);
      begin
        core_cycles(PERIOD_HF + 300);
        core_reset_pulse(4);
      end
    join
    wait_core_out_of_reset();
    check_counters();

    // reset before a chirp ping, with the bank that the refused write aimed at
    wait_clearing();
    idle_swap();
    start_survey(10, 5);
    ping_next(0);
    send_sets(12);
    idle_cycles(1);
    drain_beams();
    stop_survey();
    check_quiet_end(0);
  endtask

  // ==========================================================================
  // Test: bus reset alone
  // ==========================================================================

  // Drives hresetn low for the given hclk cycles and returns at the falling
  // edge where it is released, so the caller can use the first cycle after.
  task automatic bus_reset_pulse(int cycles);
    @(negedge hclk);
    hresetn = 0;
    bus_idle();
    bus_reset_effects();
    bus_cycles(cycles);
    hresetn = 1;
  endtask

  task automatic register_checks();
    logic [31:0] data;
    bit          error;
    int          waits;

    // reset values
    id_expect(REG_ID, "ID");
    reg_expect(REG_STATUS, 0, 32'hFFFF_FFFF, "STATUS");
    reg_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    reg_expect(REG_MODE, 0, 32'hFFFF_FFFF, "MODE");
    reg_expect(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL");
    reg_expect(REG_CORE_STATUS, 0, 32'hFFFF_FFFF, "CORE_STATUS");
    reg_expect(REG_SCALE, 10, 32'hFFFF_FFFF, "SCALE");
    reg_expect(REG_SEGMENT_CELLS, 64, 32'hFFFF_FFFF, "SEGMENT_CELLS");
    reg_expect(REG_BEAT_COUNT, 0, 32'hFFFF_FFFF, "BEAT_COUNT");
    reg_expect(REG_CELL_COUNT, 0, 32'hFFFF_FFFF, "CELL_COUNT");
    reg_expect(REG_MAC_CYCLES, 0, 32'hFFFF_FFFF, "MAC_CYCLES");

    // write-only locations read zero
    reg_expect(REG_SWAP, 0, 32'hFFFF_FFFF, "SWAP");
    reg_expect(WINDOW_TAPS + 12'h1FC, 0, 32'hFFFF_FFFF, "TAPS window");
    reg_expect(WINDOW_SEEDS + 12'h3FC, 0, 32'hFFFF_FFFF, "SEEDS window");

    // undecoded offsets
    reg_read(12'h030, data, 1);
    reg_read(12'h3FC, data, 1);
    reg_write(12'h100, 32'h1234_5678, 1);
    reg_read(12'hC00, data, 1);
    reg_write(12'hFFC, 32'h1, 1);

    // low address bits ignored
    id_expect(12'h003, "ID at offset 3");

    // field widths
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_MASK, 32'hFFFF_FFFF, "IRQ_ENABLE width");
    reg_write(REG_IRQ_ENABLE, 0);
    reg_write(REG_SCALE, 32'hFFFF_FFF3);
    reg_expect(REG_SCALE, 3, 32'hFFFF_FFFF, "SCALE width");
    reg_write(REG_SCALE, 10);
    reg_write(REG_SEGMENT_CELLS, 32'hABCD_1234);
    reg_expect(REG_SEGMENT_CELLS, 32'h1234, 32'hFFFF_FFFF, "SEGMENT_CELLS width");
    reg_write(REG_SEGMENT_CELLS, 64);
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL width");
    reg_write(REG_MODE, 32'hFFFF_FFFE);
    reg_expect(REG_MODE, 0, 32'hFFFF_FFFF, "MODE width");
    poll_bit(REG_STATUS, STATUS_SWITCHING, 0, 100, "STATUS.SWITCHING = 0");

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      queue_transfer(0, REG_ID, '0, 3'(size));
      ahb_run();
      if (!ahb_results[0].error)
        fail($sformatf("read with hsize %0d got OKAY", size));
    end
    queue_transfer(1, REG_SCALE, 32'h5, 3'd0);
    ahb_run();
    if (!ahb_results[0].error)
      fail("byte write got OKAY");
    reg_expect(REG_SCALE, 10, 32'hFFFF_FFFF, "SCALE after a byte write");

    // IDLE and BUSY between transfers, and back-to-back reads
    queue_transfer(0, REG_ID, '0, 3'd2, 2'b00);
    queue_transfer(0, REG_CONTROL, '0, 3'd2, 2'b01);
    queue_transfer(0, REG_ID, '0);
    queue_transfer(0, REG_SEGMENT_CELLS, '0);
    queue_transfer(0, REG_IRQ_ENABLE, '0);
    ahb_run();
    if (ahb_results[0].error || ahb_results[0].waits != 0 || ahb_results[1].error || ahb_results[1].waits != 0)
      fail("IDLE or BUSY transfer not given a zero-wait OKAY");
    if (ahb_results[3].rdata !== 32'd64 || ahb_results[4].rdata !== 0)
      fail("back-to-back reads returned wrong data");
    id_check(ahb_results[2].rdata, "ID in back-to-back reads");
    if (ahb_results[2].waits != 0)
      fail("ID read took wait states");

    // a core access, for its number of wait states
    ahb_single(0, REG_CONTROL, '0, data, error, waits);
    note($sformatf("core register read took %0d wait states", waits));
  endtask

  task automatic test_bus_reset();
    power_on(0);

    // the clearing after a core reset leaves the pipeline idle
    reg_expect(REG_CORE_STATUS, 0, 32'hFFFF_FFFF, "CORE_STATUS.BUSY during the clearing after reset");
    wait_clearing();
    register_checks();
    ready_percent    = 85;
    sample_amplitude = 1000.0;
    basic_setup(2, 10, 6, 1);
    reg_write(REG_IRQ_ENABLE, 7);
    ping_interval = 10;
    ping_next(0);

    // HF, with MODE read first
    fork
      send_sets(14);
      begin
        core_cycles(3 * PERIOD_HF + 100);
        bus_reset_pulse(10);
        queue_transfer(0, REG_MODE, '0);
        queue_transfer(0, REG_IRQ_ENABLE, '0);
        ahb_run(1);
        if (ahb_results[0].error || ahb_results[0].rdata !== 32'h0)
          fail($sformatf("MODE in the first cycle after hresetn: %s 0x%08h, expected OKAY 0",
                         response_name(ahb_results[0].error), ahb_results[0].rdata));
        if (ahb_results[1].rdata !== 32'h0)
          fail("IRQ_ENABLE not cleared by hresetn");

        // write and read in the first cycle after release
        core_cycles(4 * PERIOD_HF + 33);
        bus_reset_pulse(10);
        queue_transfer(1, WINDOW_TAPS + 12'(4 * 5), 32'h0002_A0F3);
        queue_transfer(0, REG_CONTROL, '0);
        ahb_run(1);
        if (ahb_results[0].error || ahb_results[1].error || ahb_results[1].rdata !== 32'h1)
          fail("write and read in the first cycle after hresetn did not complete correctly");
        else
          model.tap_write(5, 20'h2A0F3);
      end
    join
    idle_cycles(1);
    stop_survey();
    check_counters();

    // the written tap filters once its bank is active
    idle_swap();
    start_survey(10, 6);
    send_sets(4);
    idle_cycles(1);
    stop_survey();

    // LF
    model.mode_lf = 1;
    load_code_taps(0, 0, TAPS_LF);
    load_code_taps(0, 1, TAPS_LF);
    idle_swap();
    load_code_taps(0, 0, TAPS_LF);
    load_code_taps(0, 1, TAPS_LF);
    reg_write(REG_MODE, 1);
    clock_settled = 0;
    wait_switch_done(1);
    start_survey(11, 6);
    fork
      send_sets(8);
      begin
        core_cycles(3 * PERIOD_LF + 500);
        bus_reset_pulse(10);
        queue_transfer(0, REG_MODE, '0);
        queue_transfer(1, REG_IRQ_ENABLE, 32'h2);
        queue_transfer(0, REG_IRQ_ENABLE, '0);
        queue_transfer(0, REG_STATUS, '0);
        ahb_run(1);
        if (ahb_results[0].error || ahb_results[0].rdata !== 32'h1)
          fail($sformatf("MODE in the first cycle after hresetn in LF: %s 0x%08h, expected OKAY 1",
                         response_name(ahb_results[0].error), ahb_results[0].rdata));
        if (ahb_results[1].error || ahb_results[2].error || ahb_results[2].rdata !== 32'h2)
          fail("IRQ_ENABLE write and read after hresetn did not complete correctly");
        if (ahb_results[3].rdata[STATUS_SWITCH_DONE] !== 1'b0)
          fail("STATUS.SWITCH_DONE not cleared by hresetn");
      end
    join
    idle_cycles(1);
    stop_survey();
    check_quiet_end(1);
  endtask

  // ==========================================================================
  // Test: resets inside a core register access
  // ==========================================================================

  // An rst_n that lands after the core has answered can lose the race with
  // the acknowledge, which still has a two-stage synchronizer and the response
  // register to pass. Within the last four wait states either response is
  // taken, as long as its effect matches it.
  task automatic reset_in_access(int kind, bit swap_access, int wait_count, bit late, int tap_index);
    logic [19:0] first_value;
    logic [19:0] second_value;
    logic [31:0] data;
    bit          old_bank;
    string       label;
    label        = $sformatf("%s during a %s after %0d wait states", kind == 1 ? "hresetn" : "rst_n",
                             swap_access ? "SWAP" : "TAPS write", wait_count);
    first_value  = 20'(rng.word());
    second_value = 20'(rng.word());
    old_bank     = model.active_bank;

    inject_kind     = kind;
    inject_transfer = 0;
    inject_wait     = wait_count;
    inject_hold     = kind == 1 ? 4 : 5;
    inject_done     = 0;
    if (swap_access)
      queue_transfer(1, REG_SWAP, 32'h0);
    else
      queue_transfer(1, WINDOW_TAPS + 12'(4 * tap_index), {12'h0, first_value});
    ahb_run();
    inject_kind = 0;
    if (!inject_done) begin
      fail($sformatf("%s: the access ended before the reset point", label));
      return;
    end

    if (kind == 1) begin
      // settle what the interrupted access did
      if (swap_access) begin
        queue_transfer(0, REG_CORE_STATUS, '0);
        ahb_run(1);
        data = ahb_results[0].rdata;
        if (ahb_results[0].error)
          fail($sformatf("%s: first access after release got ERROR", label));
        if (data[CORE_ACTIVE_BANK] !== old_bank)
          model.swap_request(0, 0);
        note($sformatf("%s: swap %s", label, data[CORE_ACTIVE_BANK] !== old_bank ? "taken" : "not taken"));
      end else begin
        queue_transfer(1, WINDOW_TAPS + 12'(4 * tap_index), {12'h0, second_value});
        ahb_run(1);
        if (ahb_results[0].error)
          fail($sformatf("%s: first access after release got ERROR", label));
        model.tap_write(tap_index, second_value);
      end
    end else begin
      if (!ahb_results[0].error && !late)
        fail($sformatf("%s: the access ended with OKAY", label));
      if (late)
        note($sformatf("%s: %s", label, response_name(ahb_results[0].error)));

      // an access right after release is refused or done, never half done
      queue_transfer(1, WINDOW_TAPS + 12'(4 * (128 + tap_index)), {12'h0, second_value});
      ahb_run();
      if (!ahb_results[0].error)
        model.tap_write(128 + tap_index, second_value);
      wait_core_out_of_reset();

      // first access after the core leaves reset
      if (swap_access) begin
        queue_transfer(0, REG_CORE_STATUS, '0);
        ahb_run();
        if (ahb_results[0].error || ahb_results[0].rdata[5:1] !== 5'h00)
          fail($sformatf("%s: CORE_STATUS after release: %s 0x%02h", label,
                         response_name(ahb_results[0].error), ahb_results[0].rdata[5:0]));
        wait_clearing();
      end else begin
        queue_transfer(1, WINDOW_TAPS + 12'(4 * (128 + tap_index)), {12'h0, first_value});
        ahb_run();
        if (ahb_results[0].error)
          fail($sformatf("%s: first access after release got ERROR", label));
        model.tap_write(128 + tap_index, first_value);
        wait_clearing();
        // The interrupted write went to the bank that was loading then, which
        // the core reset may have made active. Rewrite it through that bank.
        if (old_bank == 1'b1) begin
          queue_transfer(1, REG_SWAP, 32'h0);
          model.swap_request(0, 0);
        end
        queue_transfer(1, WINDOW_TAPS + 12'(4 * tap_index), {12'h0, second_value});
        ahb_run();
        foreach (ahb_results[k])
          if (ahb_results[k].error)
            fail($sformatf("%s: accesses after release got ERROR", label));
        model.tap_write(tap_index, second_value);
      end
    end
  endtask

  task automatic test_handshake_resets();
    logic [31:0] data;
    bit          error;
    int          waits;
    int          phases [3];
    int          case_number;
    power_on();
    ready_percent    = 100;
    sample_amplitude = 1000.0;

    // different taps in the two banks, so a lost or repeated swap shows
    load_code_taps(0, 0, TAPS_HF);
    load_code_taps(0, 1, TAPS_HF);
    idle_swap();
    load_code_taps(1, 0, TAPS_HF);
    load_code_taps(1, 1, TAPS_HF);
    load_seeds(0, 1);

    ahb_single(0, REG_CONTROL, '0, data, error, waits);
    note($sformatf("core register access takes %0d wait states", waits));
    if (waits < 3)
      abort_run("core register access too short to place resets inside it");
    phases[0] = 0;
    phases[1] = waits / 2 - 1;
    phases[2] = waits - 2;

    case_number = 0;
    for (int kind = 1; kind <= 2; kind++)
      for (int phase = 0; phase < 3; phase++)
        for (int swap_access = 0; swap_access < 2; swap_access++) begin
          reset_in_access(kind, swap_access[0], phases[phase], kind == 2 && phases[phase] > waits - 4,
                          1 + case_number);
          case_number++;
          bus_cycles(3);
        end

    // the banks hold what the model says, with no phantom write or swap
    reg_expect(REG_CORE_STATUS, {29'h0, model.active_bank, 2'b00}, 32'hFFFF_FFFF, "CORE_STATUS after the resets");
    ping_interval = 6;
    ping_next(0);
    start_survey(10, 64);
    send_sets(8);
    idle_cycles(1);
    stop_survey();
    idle_swap();
    ping_next(1);
    start_survey(10, 64);
    send_sets(8);
    idle_cycles(1);
    stop_survey();
    check_quiet_end(0);
  endtask

  // ==========================================================================
  // Test: tap swaps with both pings in flight
  // ==========================================================================

  task automatic wait_sets(longint count);
    while (sets_completed < count)
      core_edge();
  endtask

  task automatic swap_while_running(bit code, longint deadline);
    reg_write(REG_SWAP, {31'h0, code});
    model.swap_request(code, 1);
    if (sets_completed >= deadline)
      abort_run("swap request came too late for its ping start");
    reg_expect(REG_CORE_STATUS, {29'h0, model.active_bank, 2'b11}, 32'h0000_0007, "CORE_STATUS with a swap pending");

    // loading bank is locked while the swap waits
    reg_write(WINDOW_TAPS + 12'h020, 32'h000A_AAAA, 1);
    reg_write(REG_SWAP, {31'h0, !code}, 1);
    reg_expect(REG_CORE_STATUS, {29'h0, model.active_bank, 2'b11}, 32'h0000_0007, "CORE_STATUS after a refused swap");
  endtask

  task automatic test_tap_swap();
    power_on();
    ready_percent    = 95;
    sample_amplitude = 1100.0;
    basic_setup(4, 10, 4, 1);
    ping_interval = 16;
    ping_next(0);

    fork
      send_sets(36);
      begin
        // chirp taps change, CW ping of set 8 in the water
        wait_sets(9);
        load_code_taps(1, 0, TAPS_HF);
        swap_while_running(0, 15);
        poll_bit(REG_CORE_STATUS, CORE_SWAP_PENDING, 0, 400, "the chirp swap");
        if (sets_completed < 17)
          fail("chirp swap took effect before the chirp ping start");

        // CW taps change, and the loading bank gets the new chirp taps too
        load_code_taps(1, 0, TAPS_HF);
        load_code_taps(2, 1, TAPS_HF);
        swap_while_running(1, 23);
        poll_bit(REG_CORE_STATUS, CORE_SWAP_PENDING, 0, 400, "the CW swap");
        if (sets_completed < 25)
          fail("CW swap took effect before the CW ping start");
      end
    join

    // CW taps change, and the leg ends before the next CW ping start
    load_code_taps(3, 1, TAPS_HF);
    reg_write(REG_SWAP, 32'h1);
    model.swap_request(1, 1);
    reg_expect(REG_CORE_STATUS, {29'h0, model.active_bank, 2'b11}, 32'h0000_0007, "CORE_STATUS with a swap pending at the end of a leg");
    idle_cycles(1);
    stop_survey();
    check_core_status({3'b000, model.active_bank, 2'b00}, "CORE_STATUS once idle after a pending swap");

    // next leg on the swapped bank, after a tap load while idle
    load_code_taps(3, 1, TAPS_HF);
    set_run(1);
    send_sets(4);
    idle_cycles(1);
    stop_survey();
    if (model.swaps_done != 4)
      fail($sformatf("model made %0d swaps, expected 4", model.swaps_done));
    check_quiet_end(0);
  endtask

  // ==========================================================================
  // Test: clock switches
  // ==========================================================================

  task automatic switch_done_expect(bit value, string name);
    reg_expect(REG_STATUS, {25'h0, value, 6'h00}, 32'h0000_0040, name);
  endtask

  // The sticky error bits stay clear in the switch run, so the model's
  // level stands for ahb_irq two cycles after the last register write.
  task automatic irq_expect(string name);
    bit level;
    level = bus_model.irq_level(3'b000);
    bus_cycles(2);
    if (ahb_irq !== level)
      fail($sformatf("ahb_irq is %b %s, expected %b", ahb_irq, name, level));
  endtask

  // One switch with a write of 1 to STATUS bit 6 placed offset cycles after
  // the MODE write, and STATUS read in every other cycle. The offset then
  // moves toward the cycle in which SWITCHING falls, and met counts the
  // switches that ended in the cycle of the write.
  task automatic switch_against_clear(bit lf, inout int offset, inout int met);
    int    last;
    bit    ended_after;
    string label;
    label = $sformatf("switch to %s with the clear %0d cycles after MODE", lf ? "LF" : "HF", offset);
    last  = offset + 6;
    clock_settled = 0;
    queue_transfer(1, REG_MODE, {31'h0, lf});
    for (int k = 1; k < offset; k++)
      queue_transfer(0, REG_STATUS, '0);
    queue_transfer(1, REG_STATUS, 32'h0000_0040);
    for (int k = offset + 1; k <= last; k++)
      queue_transfer(0, REG_STATUS, '0);
    ahb_run();
    if (ahb_results[0].error || ahb_results[offset].error)
      abort_run($sformatf("%s: MODE or STATUS write got ERROR", label));

    // SWITCHING in the cycles either side of the write places the fall
    ended_after = ahb_results[offset - 1].rdata[STATUS_SWITCHING] === 1'b1;
    if (!ended_after) begin
      if (ahb_results[offset + 1].rdata[STATUS_SWITCH_DONE] !== 1'b0 ||
          ahb_results[last].rdata[STATUS_SWITCH_DONE] !== 1'b0)
        fail($sformatf("%s: SWITCH_DONE not cleared by a write after the switch ended", label));
      offset = offset > 2 ? offset - 1 : 2;
    end else if (ahb_results[offset + 1].rdata[STATUS_SWITCHING] === 1'b0 &&
                 ahb_results[offset + 1].rdata[STATUS_SWITCH_DONE] === 1'b1) begin
      met++;
      if (ahb_results[offset + 2].irq !== bus_model.irq_enable[IRQ_SWITCH_DONE])
        fail($sformatf("%s: ahb_irq %b one cycle after SWITCH_DONE met its clear", label,
                       ahb_results[offset + 2].irq));
    end else begin
      offset = offset < 10 ? offset + 1 : 10;
    end
    if (ended_after && ahb_results[last].rdata[STATUS_SWITCHING] === 1'b0 &&
        ahb_results[last].rdata[STATUS_SWITCH_DONE] !== 1'b1)
      fail($sformatf("%s: SWITCH_DONE clear after a switch that ended in or after the cycle of the write", label));
    wait_switch_done(lf, ended_after);
  endtask

  // One switch with STATUS read in the offset cycles after the MODE write,
  // then hresetn held over one rising edge of hclk, which starts the first
  // cycle after the release. STATUS is read again from the cycle after that,
  // and IRQ_ENABLE[3] is set. The offset then moves toward the cycle in which
  // SWITCHING falls, and met counts the switches that ended in the first
  // cycle after the release.
  task automatic switch_across_bus_reset(bit lf, inout int offset, inout int met);
    localparam int READS = 12;
    int    last_high;
    int    first_low;
    bit    ended_before;
    bit    done;
    bit    expected;
    string ending;
    string label;
    label = $sformatf("switch to %s with hresetn after %0d STATUS reads", lf ? "LF" : "HF", offset);

    // MODE, then STATUS up to the cycle before the release
    clock_settled = 0;
    queue_transfer(1, REG_MODE, {31'h0, lf});
    for (int k = 0; k < offset; k++)
      queue_transfer(0, REG_STATUS, '0);
    ahb_run();
    if (ahb_results[0].error)
      abort_run($sformatf("%s: MODE write got ERROR", label));
    last_high = 0;
    for (int k = 1; k <= offset; k++)
      if (ahb_results[k].rdata[STATUS_SWITCHING] === 1'b1)
        last_high = k;
    ended_before = ahb_results[offset].rdata[STATUS_SWITCHING] !== 1'b1;

    // hresetn is asserted just after the last read has taken its data, not
    // at the falling edge, so that SWITCHING is known for the cycle before
    // the release and the reset holds exactly one rising edge.
    #(period_bus / 10.0);
    hresetn = 0;
    bus_idle();
    bus_reset_effects();
    @(negedge hclk);
    hresetn = 1;

    // STATUS from the first cycle it can be read, then IRQ_ENABLE[3]
    for (int k = 0; k < READS; k++)
      queue_transfer(0, REG_STATUS, '0);
    queue_checked(1, REG_IRQ_ENABLE, 32'h0000_0008, 0);
    for (int k = 0; k < 4; k++)
      queue_transfer(0, REG_STATUS, '0);
    ahb_run(1);
    first_low = -1;
    for (int k = READS - 1; k >= 0; k--)
      if (ahb_results[k].rdata[STATUS_SWITCHING] === 1'b0)
        first_low = k;
    if (first_low < 0)
      abort_run($sformatf("%s: SWITCHING still 1 in cycle %0d after the release", label, READS + 1));

    // Place the end. No transfer has its data phase in the first cycle
    // after the release, so an end there reads like an end in the second
    // cycle until SWITCH_DONE stays clear, where the second would set it.
    // SWITCH_DONE already set in the first read can only come from an end
    // in the first cycle, and counts as one.
    if (ended_before) begin
      done   = 0;
      ending = "before the release";
      offset = last_high > 1 ? last_high : 1;
    end else if (first_low == 0) begin
      done = ahb_results[0].rdata[STATUS_SWITCH_DONE] !== 1'b1 &&
             ahb_results[1].rdata[STATUS_SWITCH_DONE] === 1'b1;
      if (done) begin
        ending = "in the second cycle after the release";
        offset = offset < READS ? offset + 1 : READS;
      end else begin
        ending = "in the first cycle after the release";
        met++;
      end
    end else begin
      done   = 1;
      ending = "later";
      offset = offset + first_low + 1 < READS ? offset + first_low + 1 : READS;
    end
    if (verbose)
      note($sformatf("%s: ended %s", label, ending));

    // SWITCH_DONE in every read, ahb_irq once the enable is in
    for (int k = 0; k < READS + 5; k++) begin
      if (k == READS)
        continue;
      expected = !ended_before && k > 0 && (first_low == 0 ? done : k > first_low);
      if (ahb_results[k].rdata[STATUS_SWITCH_DONE] !== expected) begin
        fail($sformatf("%s: STATUS.SWITCH_DONE read %b in cycle %0d after the release, expected %b", label,
                       ahb_results[k].rdata[STATUS_SWITCH_DONE], k + 2, expected));
        break;
      end
    end
    for (int k = READS + 2; k < READS + 5; k++) begin
      if (ahb_results[k].irq !== done) begin
        fail($sformatf("%s: ahb_irq %b with IRQ_ENABLE[3] set, expected %b", label, ahb_results[k].irq, done));
        break;
      end
    end
    wait_switch_done(lf, done);
  endtask

  task automatic test_mode_switch();
    logic [31:0] data;
    int          fall;
    int          offsets [2];
    int          met [2];
    bit          target;
    bit          crossed;
    power_on();
    ready_percent    = 90;
    sample_amplitude = 1000.0;
    load_taps(0, TAPS_LF);
    load_seeds(0, 1);
    ping_interval = 8;

    // HF traffic, then a switch with a second write while it runs
    start_survey(10, 16);
    ping_next(0);
    send_sets(5);
    idle_cycles(1);
    stop_survey();
    clock_settled = 0;
    queue_transfer(1, REG_MODE, 32'h1);
    queue_transfer(1, REG_MODE, 32'h0);
    ahb_run();
    if (ahb_results[0].error || !ahb_results[1].error)
      fail($sformatf("two MODE writes back to back got %s then %s, expected OKAY then ERROR",
                     response_name(ahb_results[0].error), response_name(ahb_results[1].error)));
    wait_switch_done(1);

    // SWITCH_DONE is kept by writes without bit 6, by writes to other
    // registers and by reads with bit 6 left on the write data
    irq_expect("with IRQ_ENABLE clear");
    reg_write(REG_STATUS, 32'h0000_0000);
    reg_write(REG_STATUS, 32'hFFFF_FFBF);
    reg_expect(REG_STATUS, 32'h0000_0044, 32'hFFFF_FFFF, "STATUS after writes without bit 6");
    queue_transfer(1, REG_STATUS, 32'h0000_0040, 3'd1);
    ahb_run();
    if (!ahb_results[0].error)
      fail("halfword write to STATUS got OKAY");
    reg_write(REG_IRQ_ENABLE, 32'h0000_0047);
    irq_expect("with only the enables of STATUS[5:3] set");
    reg_expect(REG_STATUS, 32'h0000_0044, 32'hFFFF_FFFF, "STATUS after bit 6 written to IRQ_ENABLE");

    // IRQ_ENABLE[3] alone raises ahb_irq, and writing 1 to bit 6 clears
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0008, 32'hFFFF_FFFF, "IRQ_ENABLE with bit 3 alone");
    irq_expect("with SWITCH_DONE and IRQ_ENABLE[3] set");
    reg_write(REG_STATUS, 32'h0000_0040);
    switch_done_expect(0, "STATUS.SWITCH_DONE after writing 1");
    irq_expect("after SWITCH_DONE was cleared");

    // LF traffic, MODE refused while running
    reg_write(REG_MAC_CYCLES, 0);
    start_survey(11, 16);
    ping_next(1);
    fork
      send_sets(6);
      begin
        core_cycles(2 * PERIOD_LF);
        reg_write(REG_MODE, 0, 1);
        reg_expect(REG_MODE, 1, 32'hFFFF_FFFF, "MODE after a refused write");
        bus_cycles(8);
        reg_expect(REG_STATUS, 32'h4, 32'h0000_0047, "STATUS after a refused write");
      end
    join
    idle_cycles(1);
    drain_beams();
    report_mac_cycles("lf_mac_cycles", 8 * TAPS_LF, 0);
    stop_survey();
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after a refused MODE write");

    // back to HF, with STATUS read in the cycle after the write
    clock_settled = 0;
    queue_transfer(1, REG_MODE, 32'h0);
    for (int k = 0; k < 12; k++)
      queue_transfer(0, REG_STATUS, '0);
    ahb_run();
    if (ahb_results[0].error)
      fail("MODE write while idle got ERROR");
    if (ahb_results[1].rdata[STATUS_SWITCHING] !== 1'b1)
      fail("STATUS.SWITCHING not set in the cycle after an accepted MODE write");
    for (int k = 1; k < 13; k++)
      if (ahb_results[k].rdata[STATUS_SWITCHING] === 1'b1)
        data = k;
    note($sformatf("STATUS.SWITCHING read 1 up to %0d hclk cycles after the MODE write", data));

    // SWITCH_DONE reads 1 from the cycle after SWITCHING falls, and
    // ahb_irq follows one cycle later
    fall = int'(data) + 1;
    if (fall > 10) begin
      fail("switch to HF too long to follow SWITCH_DONE and ahb_irq");
    end else begin
      for (int k = 1; k <= fall; k++)
        if (ahb_results[k].rdata[STATUS_SWITCH_DONE] !== 1'b0 || ahb_results[k].irq !== 1'b0)
          fail($sformatf("SWITCH_DONE or ahb_irq set %0d cycles after the MODE write, before the switch ended", k));
      if (ahb_results[fall + 1].rdata[STATUS_SWITCH_DONE] !== 1'b1)
        fail("STATUS.SWITCH_DONE not set in the cycle after SWITCHING fell");
      if (ahb_results[fall + 1].irq !== 1'b0 || ahb_results[fall + 2].irq !== 1'b1)
        fail("ahb_irq did not rise one cycle after STATUS.SWITCH_DONE");
    end
    wait_switch_done(0);
    reg_write(REG_MAC_CYCLES, 0);
    start_survey(10, 16);
    send_sets(4);
    idle_cycles(1);
    drain_beams();
    report_mac_cycles("hf_mac_cycles", 8 * TAPS_HF, 0);
    stop_survey();
    check_counters();
    switch_done_expect(1, "STATUS.SWITCH_DONE after HF traffic");

    // write-one-to-clear in the cycle the switch ends, in both directions
    offsets = '{3, 3};
    met     = '{0, 0};
    for (int attempt = 0; attempt < 16 && (met[0] == 0 || met[1] == 0); attempt++) begin
      target = !bench_lf;
      switch_against_clear(target, offsets[target], met[target]);
    end
    note($sformatf("switches that ended in the cycle of the clear: %0d to HF, %0d to LF", met[0], met[1]));
    if (met[0] == 0 || met[1] == 0)
      fail("no switch in one direction ended in the cycle of a write 1 to STATUS bit 6");

    // hresetn alone in mid-switch clears SWITCH_DONE, and the switch sets
    // it again when it ends after the release. A switch that has ended by
    // the first cycle after the release says nothing of this, and is
    // cleared and tried again.
    crossed = 0;
    for (int attempt = 0; attempt < 4 && !crossed; attempt++) begin
      if (bench_lf) begin
        reg_write(REG_MODE, 0);
        clock_settled = 0;
        wait_switch_done(0);
      end
      clock_settled = 0;
      reg_write(REG_MODE, 1);
      bus_reset_pulse(1);
      queue_transfer(0, REG_STATUS, '0);
      ahb_run(1);
      crossed = ahb_results[0].rdata[STATUS_SWITCHING] === 1'b1;
      if (ahb_results[0].rdata[STATUS_SWITCH_DONE] !== 1'b0)
        fail("STATUS.SWITCH_DONE not cleared by hresetn in mid-switch");
      if (!crossed)
        reg_write(REG_STATUS, 32'h0000_0040);
      wait_switch_done(1, crossed);
    end
    if (!crossed)
      fail("no switch to LF lasted past the release of hresetn");

    // a switch that ends in the first cycle after hresetn is not seen, in
    // both directions
    offsets = '{1, 1};
    met     = '{0, 0};
    for (int attempt = 0; attempt < 16 && (met[0] == 0 || met[1] == 0); attempt++) begin
      target = !bench_lf;
      switch_across_bus_reset(target, offsets[target], met[target]);
    end
    note($sformatf("switches that ended in the first cycle after hresetn: %0d to HF, %0d to LF", met[0], met[1]));
    if (met[0] == 0 || met[1] == 0)
      fail("no switch in one direction ended in the first cycle after the release of hresetn");
    if (!bench_lf) begin
      clock_settled = 0;
      reg_write(REG_MODE, 1);
      wait_switch_done(1);
    end

    // power-on reset from LF returns the select to HF, with no switch
    @(negedge hclk);
    rst_n   = 0;
    hresetn = 0;
    bus_idle();
    bus_reset_effects();
    core_reset_effects();
    clock_settled = 0;
    bus_cycles(8);
    hresetn = 1;
    queue_transfer(0, REG_MODE, '0);
    ahb_run(1);
    if (ahb_results[0].error || ahb_results[0].rdata !== 32'h0)
      fail("MODE does not read HF after a power-on reset");
    bus_cycles(10);
    rst_n = 1;
    wait_core_out_of_reset();
    wait_switch_done(0, 0);

    // MODE as the first access after a power-on reset is held, then taken
    @(negedge hclk);
    rst_n   = 0;
    hresetn = 0;
    bus_idle();
    bus_reset_effects();
    core_reset_effects();
    clock_settled = 0;
    bus_cycles(8);
    hresetn = 1;
    fork
      begin
        bus_cycles(12);
        rst_n = 1;
      end
    join_none
    queue_transfer(1, REG_MODE, 32'h1);
    ahb_run(1);
    note($sformatf("MODE write after power-on held for %0d wait states", ahb_results[0].waits));
    if (ahb_results[0].error) begin
      fail("MODE write as the first access after a power-on reset got ERROR");
      wait_core_out_of_reset();
      wait_switch_done(0, 0);
      wait_clearing();
      reg_write(REG_MODE, 1);
    end
    wait_core_out_of_reset();
    wait_switch_done(1);

    // a core reset leaves SWITCH_DONE, and its release sets nothing
    core_reset_pulse(4);
    wait_core_out_of_reset();
    switch_done_expect(1, "STATUS.SWITCH_DONE after a core reset");
    reg_write(REG_STATUS, 32'h0000_0040);
    core_reset_pulse(4);
    wait_core_out_of_reset();
    switch_done_expect(0, "STATUS.SWITCH_DONE after the release of a core reset");
    wait_clearing();

    // a MODE write of the live select starts no switch
    queue_transfer(1, REG_MODE, 32'h1);
    for (int k = 0; k < 8; k++)
      queue_transfer(0, REG_STATUS, '0);
    ahb_run();
    if (ahb_results[0].error)
      fail("MODE write of the live select got ERROR");
    for (int k = 1; k < 9; k++)
      if (ahb_results[k].rdata[STATUS_SWITCHING] !== 1'b0 || ahb_results[k].rdata[STATUS_SWITCH_DONE] !== 1'b0)
        fail($sformatf("STATUS reads 0x%02h %0d cycles after a MODE write of the live select",
                       ahb_results[k].rdata[6:0], k));

    // LF traffic after the power-on, with ACTIVE_BANK back at 0
    idle_swap();
    start_survey(11, 16);
    ping_next(0);
    send_sets(4);
    idle_cycles(1);
    stop_survey();
    check_quiet_end(1);
  endtask

  // ==========================================================================
  // Test: output back-pressure and FIFO overflow
  // ==========================================================================

  task automatic test_backpressure();
    power_on();
    ready_percent    = 100;
    sample_amplitude = 1000.0;
    basic_setup(1, 10, 64);
    ping_interval = 20;
    ping_next(0);

    // line buffer stalls until the FIFO overflows
    ready_held_low   = 1;
    overflow_allowed = 1;
    send_sets(13);
    idle_cycles(1);
    core_cycles(2 * PERIOD_HF);
    reg_expect(REG_CORE_STATUS, {26'h0, 3'b001, model.active_bank, 2'b01}, 32'h0000_003F, "CORE_STATUS after an overflow");
    poll_bit(REG_STATUS, STATUS_FIFO_OVERFLOW, 1, 20, "STATUS.FIFO_OVERFLOW");
    bus_cycles(4);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high with its enable clear");

    // interrupt follows its enable
    reg_write(REG_IRQ_ENABLE, 32'h6);
    bus_cycles(3);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high for FIFO_OVERFLOW with only the other enables set");
    reg_write(REG_IRQ_ENABLE, 32'h1);
    bus_cycles(2);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq not raised for FIFO_OVERFLOW");

    // release the line buffer and drain with a random ready
    ready_held_low = 0;
    ready_percent  = 45;
    core_cycles(400);
    send_sets(6);
    idle_cycles(1);
    drain_beams();
    if (cells_received + cells_dropped != model.sample_index)
      fail($sformatf("%0d cells received and %0d discarded, %0d formed",
                     cells_received, cells_dropped, model.sample_index));
    if (cells_dropped == 0)
      fail("no range cell was discarded");
    note($sformatf("%0d cells received, %0d discarded", cells_received, cells_dropped));

    // clear by writing 1
    reg_write(REG_CORE_STATUS, 32'h08);
    reg_expect(REG_CORE_STATUS, {26'h0, 3'b000, model.active_bank, 2'b01}, 32'h0000_003F, "CORE_STATUS after clearing");
    poll_bit(REG_STATUS, STATUS_FIFO_OVERFLOW, 0, 20, "STATUS.FIFO_OVERFLOW cleared");
    bus_cycles(2);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq still high after the sticky bit was cleared");

    // normal traffic again, every cell in order
    overflow_allowed = 0;
    ready_percent    = 70;
    send_sets(4);
    idle_cycles(1);
    stop_survey();
    reg_write(REG_IRQ_ENABLE, 0);
    check_quiet_end(0);
  endtask

  // ==========================================================================
  // Test: seeds table guard and segments
  // ==========================================================================

  task automatic test_seed_guard();
    power_on();
    ready_percent    = 92;
    sample_amplitude = 1300.0;
    basic_setup(4, 11, 2);
    ping_interval = 10;
    ping_next(0);

    // SEEDS writes refused while running, and nothing written
    fork
      send_sets(14);
      begin
        core_cycles(PERIOD_HF + 100);
        reg_write(WINDOW_SEEDS + 12'(4 * (3 * 4)), 32'hFFFF_0000, 1);
        reg_write(WINDOW_SEEDS + 12'(4 * (64 + 9 * 4 + 3)), 32'h0000_0000, 1);
        reg_write(WINDOW_SEEDS + 12'(4 * (192 + 4 * 4 + 1)), 32'h7FFF_7FFF, 1);
      end
    join
    idle_cycles(1);
    stop_survey();

    // while idle they land, and new pings use them
    load_seeds(1, 4);
    start_survey(0, 1);
    sample_amplitude = 3.0;
    sample_noise     = 2;
    ping_next(1);
    send_sets(12);
    idle_cycles(1);
    stop_survey();
    check_quiet_end(0);
  endtask

  // ==========================================================================
  // Test: input errors
  // ==========================================================================

  task automatic send_channels(longint set_number, int first, int last);
    bit ping;
    bit code;
    ping_of_set(set_number, ping, code);
    for (int ch = first; ch <= last; ch++) begin
      idle_cycles(traffic_rng.range(0, 3));
      send_channel(set_number, ch, ping, code);
    end
    idle_cycles(1);
  endtask

  task automatic test_input_errors();
    longint set_number;
    power_on();
    ready_percent    = 100;
    sample_amplitude = 60.0;
    sample_noise     = 4;
    basic_setup(1, 4, 64);
    ping_interval = 8;
    ping_next(0);
    send_sets(3);

    // skipped channel
    set_number = sets_offered++;
    send_channels(set_number, 0, 5);
    send_channels(set_number, 7, 15);
    send_sets(2);
    if (!sequence_error_seen)
      fail("bench did not provoke a sequence error");
    reg_expect(REG_CORE_STATUS, 32'h20, 32'h0000_0038, "CORE_STATUS after a skipped channel");
    poll_bit(REG_STATUS, STATUS_SEQUENCE, 1, 20, "STATUS.SEQUENCE_ERROR");
    reg_write(REG_CORE_STATUS, 32'h20);
    reg_expect(REG_CORE_STATUS, 32'h00, 32'h0000_0038, "CORE_STATUS after clearing");

    // channel 0 in mid-set restarts the set
    set_number = sets_offered++;
    send_channels(set_number, 0, 9);
    send_set();
    reg_expect(REG_CORE_STATUS, 32'h20, 32'h0000_0038, "CORE_STATUS after a restarted set");
    reg_write(REG_CORE_STATUS, 32'h20);
    poll_bit(REG_STATUS, STATUS_SEQUENCE, 0, 20, "STATUS.SEQUENCE_ERROR cleared");

    // RUN cleared in mid-set
    set_number = sets_offered++;
    send_channels(set_number, 0, 7);
    set_run(0);
    send_channels(set_number, 8, 15);
    set_run(1);
    send_sets(2);
    reg_expect(REG_CORE_STATUS, 32'h00, 32'h0000_0038, "CORE_STATUS after RUN cleared in mid-set");

    // three sets back to back while a period runs; the pipeline is drained
    // first so that the period of the first set starts at once
    idle_cycles(2 * PERIOD_HF);
    send_set(1);
    idle_cycles(40);
    drop_set_number = sets_completed + 3;
    send_set(1);
    send_set(1);
    send_set(1);
    idle_cycles(3 * PERIOD_HF);
    if (!overrun_seen)
      fail("bench did not provoke an overrun");
    reg_expect(REG_CORE_STATUS, 32'h10, 32'h0000_0038, "CORE_STATUS after an overrun");
    reg_expect(REG_CELL_COUNT, 32'(model.sample_index), 32'hFFFF_FFFF, "CELL_COUNT after an overrun");
    reg_expect(REG_BEAT_COUNT, 32'(beats_accepted), 32'hFFFF_FFFF, "BEAT_COUNT after an overrun");
    reg_write(REG_CORE_STATUS, 32'h10);
    send_sets(2);
    idle_cycles(1);
    stop_survey();
    check_quiet_end(0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "hf_workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_hf))
      period_hf = 12.207;
    verbose = $test$plusargs("verbose");
    period_lf  = 13.020;
    period_bus = 20.0;

    $timeformat(-9, 1, " ns", 12);
    rng         = new(longint'(seed));
    traffic_rng = new(longint'(seed) + 64'd1000);
    ready_rng   = new(longint'(seed) + 64'd2000);
    model       = new();
    bus_model   = new();
    make_tap_tables();
    make_seed_tables();

    // defaults
    ready_percent       = 100;
    ready_held_low      = 0;
    overflow_allowed    = 0;
    sample_amplitude    = 1000.0;
    sample_noise        = 24;
    ping_interval       = 0;
    ping_base           = 0;
    sets_offered        = 0;
    sets_completed      = 0;
    drop_set_number     = -1;
    sequence_error_seen = 0;
    overrun_seen        = 0;
    cells_received      = 0;
    cells_dropped       = 0;
    inject_kind         = 0;
    scan_clk            = 0;
    scan_en             = 0;
    test_mode           = 0;
    scan_in             = '0;
    rst_n               = 0;
    hresetn             = 0;
    s_axis_tvalid       = 0;
    s_axis_tdata        = '0;
    s_axis_tuser        = '0;
    beam_ready          = 0;
    ahb_hwdata          = '0;
    bus_idle();
    bus_reset_effects();
    core_reset_effects();

    // free-running clocks at a random phase
    phase_hf     = period_hf * rng.fraction();
    phase_lf     = period_lf * rng.fraction();
    phase_bus    = period_bus * rng.fraction();
    scan_clock_runs = (test_name == "core_reset") || (test_name == "bus_reset");
    clocks_start = 1;

    watchdog_ns = 1.5e6;
    $display("RUN test=%s seed=%0d ref_hf %.3f ns, ref_lf %.3f ns, hclk %.3f ns",
             test_name, seed, period_hf, period_lf, period_bus);

    case (test_name)
      "hf_workload", "lf_workload", "core_reset", "bus_reset", "handshake_resets", "tap_swap",
      "mode_switch", "backpressure", "seed_guard", "input_errors":
        test_start = 1;
      default:
        abort_run($sformatf("unknown test %s", test_name));
    endcase
  end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic finish_test();
    if (expected.size() > 0)
      fail($sformatf("%0d range cells expected but never received", expected.size()));
    if (word_position != 0)
      fail("run ended inside a range cell");
    end_run();
  endtask

  // Each run is its own process, which keeps every one of them small.
  initial begin : run_hf_workload
    wait (test_start);
    if (test_name == "hf_workload") begin
      test_workload(0);
      finish_test();
    end
  end

  initial begin : run_lf_workload
    wait (test_start);
    if (test_name == "lf_workload") begin
      test_workload(1);
      finish_test();
    end
  end

  initial begin : run_core_reset
    wait (test_start);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_test();
    end
  end

  initial begin : run_bus_reset
    wait (test_start);
    if (test_name == "bus_reset") begin
      test_bus_reset();
      finish_test();
    end
  end

  initial begin : run_handshake_resets
    wait (test_start);
    if (test_name == "handshake_resets") begin
      test_handshake_resets();
      finish_test();
    end
  end

  initial begin : run_tap_swap
    wait (test_start);
    if (test_name == "tap_swap") begin
      test_tap_swap();
      finish_test();
    end
  end

  initial begin : run_mode_switch
    wait (test_start);
    if (test_name == "mode_switch") begin
      test_mode_switch();
      finish_test();
    end
  end

  initial begin : run_backpressure
    wait (test_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_test();
    end
  end

  initial begin : run_seed_guard
    wait (test_start);
    if (test_name == "seed_guard") begin
      test_seed_guard();
      finish_test();
    end
  end

  initial begin : run_input_errors
    wait (test_start);
    if (test_name == "input_errors") begin
      test_input_errors();
      finish_test();
    end
  end

endmodule
