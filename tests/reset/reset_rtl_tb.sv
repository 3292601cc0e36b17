// ---------------------------------------------------------------------------
// reset_rtl_tb.sv  Random resets against retained tap and seed banks
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_rtl_tb;

  import rlp_model::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam int  ACTIVITIES    = 6;
  localparam real PERIOD_REF_LF = 13.020833;
  localparam real PERIOD_BUS    = 20.0;
  localparam real WATCHDOG_NS   = 20.0e6;

  localparam int ACTIVITY_TAP_READ   = 0;
  localparam int ACTIVITY_TAP_WRITE  = 1;
  localparam int ACTIVITY_SEED_READ  = 2;
  localparam int ACTIVITY_SEED_WRITE = 3;
  localparam int ACTIVITY_REGISTER   = 4;
  localparam int ACTIVITY_MODE       = 5;

  localparam int RESET_CORE = 1;
  localparam int RESET_BUS  = 2;
  localparam int RESET_BOTH = 3;

  string activity_names [ACTIVITIES] = '{"tap_read", "tap_write", "seed_read", "seed_write",
                                         "register", "mode"};

  int        seed      = 1;
  int        rounds    = 30;
  real       period_hf = 10.172;
  rlp_random rng;
  rlp_random inject_rng;
  rlp_random traffic_rng;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  `include "rlp_dut.svh"

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int      errors       = 0;
  string   now_reset    = "none";
  realtime now_reset_at = 0.0;
  string   now_activity = "setup";

  function automatic void report(string message);
    string reset_text;
    reset_text = now_reset == "none" ? "none" : $sformatf("%s asserted at %.3f ns", now_reset, now_reset_at);
    errors++;
    if (errors <= 60)
      $display("ERROR %t reset=%s activity=%s %s", $realtime, reset_text, now_activity, message);
    else if (errors == 61)
      $display("ERROR: further errors not printed");
  endfunction

  function automatic void violation(string bank, string address, logic [31:0] expected,
                                    logic [31:0] found, string what);
    report($sformatf("bank=%s address=%s expected=0x%08h found=0x%08h %s", bank, address,
                     expected, found, what));
  endfunction

  function automatic void fail(string message);
    report($sformatf("bank=- address=- %s", message));
  endfunction

  function automatic void note(string message);
    $display("NOTE  %t %s", $realtime, message);
  endfunction

  function automatic string reset_name(int kind);
    case (kind)
      RESET_CORE: return "rst_n";
      RESET_BUS:  return "hresetn";
      RESET_BOTH: return "both";
      default:    return "none";
    endcase
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit      clocks_start = 0;
  real     phase_hf;
  real     phase_lf;
  real     phase_bus;
  realtime last_rise_hf;
  realtime last_rise_lf;

  initial begin : clock_hf
    wait (clocks_start);
    #(phase_hf);
    forever
      #(period_hf / 2.0) ref_hf = ~ref_hf;
  end

  initial begin : clock_lf
    wait (clocks_start);
    #(phase_lf);
    forever
      #(PERIOD_REF_LF / 2.0) ref_lf = ~ref_lf;
  end

  initial begin : clock_bus
    wait (clocks_start);
    #(phase_bus);
    forever
      #(PERIOD_BUS / 2.0) hclk = ~hclk;
  end

  always @(posedge ref_hf)
    last_rise_hf = $realtime;

  always @(posedge ref_lf)
    last_rise_lf = $realtime;

  // Core clock edges and activity
  longint  core_edges = 0;
  realtime last_core_rise;
  real     core_period = 10.0;
  realtime last_tap_read  = -1.0e9;
  realtime last_seed_read = -1.0e9;

  always @(posedge dut.core_clk) begin
    core_edges++;
    if ($realtime - last_core_rise < 20.0)
      core_period = $realtime - last_core_rise;
    last_core_rise = $realtime;
    if (dut.tap_rd === 1'b1)
      last_tap_read = $realtime;
    if (dut.seeds_cs === 1'b1 && dut.seeds_we === 1'b0)
      last_seed_read = $realtime;
  end

  task automatic core_cycles(int count);
    repeat (count)
      @(posedge dut.core_clk);
  endtask

  task automatic bus_cycles(int count);
    repeat (count)
      @(negedge hclk);
  endtask

  // ==========================================================================
  // Expected state
  // ==========================================================================

  typedef struct {
    bit          run;
    logic [3:0]  scale;
    logic [15:0] segment;
    bit          active;
    bit          pending;
    bit          pending_code;
    logic [3:0]  irq_enable;
    bit          live;
  } registers_t;

  registers_t  shadow;
  logic [31:0] expect_taps  [2][256];
  logic [31:0] expect_seeds [256];
  bit          words_used   [logic [31:0]];

  // counters since the last core reset, as the bench saw the port
  longint      beats_accepted = 0;
  longint      sets_completed = 0;
  longint      cells_received = 0;
  int          mac_expected   = 0;

  // SWITCH_DONE, from STATUS.SWITCHING as the hclk side samples it
  bit          switch_done_model = 0;
  bit          switching_before  = 0;

  always @(posedge hclk) begin
    if (hresetn !== 1'b1) begin
      switch_done_model = 0;
      switching_before  = 0;
    end else begin
      if (switching_before && dut.switching === 1'b0)
        switch_done_model = 1;
      switching_before = dut.switching === 1'b1;
    end
  end

  function automatic void core_reset_values(inout registers_t state);
    state.run     = 0;
    state.scale   = 4'd10;
    state.segment = 16'd64;
    state.active  = 0;
    state.pending = 0;
  endfunction

  function automatic logic [31:0] new_tap_word();
    logic [31:0] word;
    do
      word = {12'h000, 20'(rng.word())};
    while (words_used.exists(word));
    words_used[word] = 1;
    return word;
  endfunction

  // Delays stay between 1 and 22 samples and only grow, so the whole part
  // never reaches 31 in a ping of the function check.
  function automatic logic [31:0] new_seed_word(int address);
    logic [31:0] word;
    do
      case (address % 4)
        0:       word = {16'(rng.word()), 16'(rng.range(2048, 22 * 2048))};
        1:       word = {16'(rng.word()), 16'(rng.range(0, 12000))};
        2:       word = {16'(rng.word()), 16'(rng.range(0, 32767))};
        default: word = {15'h0, rng.chance(85), 6'h0, 10'(rng.range(0, 1023))};
      endcase
    while (words_used.exists(word));
    words_used[word] = 1;
    return word;
  endfunction

  function automatic logic [31:0] bank_word(int bank, int address);
    if (bank == 0)
      return dut.u_taps0.u_macro.mem[address];
    return dut.u_taps1.u_macro.mem[address];
  endfunction

  function automatic logic [31:0] seed_word(int address);
    return dut.u_seeds.u_macro.mem[address];
  endfunction

  // Expected effect of a write that ended with OKAY
  function automatic void apply_register(inout registers_t state, logic [11:0] addr, logic [31:0] data);
    case (addr[11:2])
      REG_IRQ_ENABLE[11:2]:    state.irq_enable = data[3:0];
      REG_MODE[11:2]:          state.live       = data[0];
      REG_CONTROL[11:2]:       state.run        = data[0];
      REG_SCALE[11:2]:         state.scale      = data[3:0];
      REG_SEGMENT_CELLS[11:2]: state.segment    = data[15:0];
      REG_SWAP[11:2]: begin
        if (!state.run) begin
          state.active = !state.active;
        end else begin
          state.pending      = 1;
          state.pending_code = data[0];
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data);
    if (addr[11:10] == 2'b01)
      expect_taps[!shadow.active][addr[9:2]] = {12'h000, data[19:0]};
    else if (addr[11:10] == 2'b10)
      expect_seeds[addr[9:2]] = data;
    else if (addr[11:2] == REG_STATUS[11:2] && data[STATUS_SWITCH_DONE])
      switch_done_model = 0;
    else
      apply_register(shadow, addr, data);
  endfunction

  function automatic logic [31:0] register_value(registers_t state, logic [11:0] addr);
    case (addr[11:2])
      REG_STATUS[11:2]:        return {25'h0, switch_done_model, 3'b000, state.live, 2'b00};
      REG_IRQ_ENABLE[11:2]:    return {28'h0, state.irq_enable};
      REG_MODE[11:2]:          return {31'h0, state.live};
      REG_CONTROL[11:2]:       return {31'h0, state.run};
      REG_CORE_STATUS[11:2]:   return {26'h0, 3'b000, state.active, state.pending, state.run};
      REG_SCALE[11:2]:         return {28'h0, state.scale};
      REG_SEGMENT_CELLS[11:2]: return {16'h0, state.segment};
      REG_BEAT_COUNT[11:2]:    return 32'(beats_accepted);
      REG_CELL_COUNT[11:2]:    return 32'(sets_completed);
      REG_MAC_CYCLES[11:2]:    return 32'(mac_expected);
      default:                 return '0;
    endcase
  endfunction

  function automatic string register_name(logic [11:0] addr);
    case (addr[11:2])
      REG_STATUS[11:2]:        return "STATUS";
      REG_IRQ_ENABLE[11:2]:    return "IRQ_ENABLE";
      REG_MODE[11:2]:          return "MODE";
      REG_CONTROL[11:2]:       return "CONTROL";
      REG_CORE_STATUS[11:2]:   return "CORE_STATUS";
      REG_SWAP[11:2]:          return "SWAP";
      REG_SCALE[11:2]:         return "SCALE";
      REG_SEGMENT_CELLS[11:2]: return "SEGMENT_CELLS";
      REG_BEAT_COUNT[11:2]:    return "BEAT_COUNT";
      REG_CELL_COUNT[11:2]:    return "CELL_COUNT";
      REG_MAC_CYCLES[11:2]:    return "MAC_CYCLES";
      default:                 return addr[11:10] == 2'b01 ? "TAPS" : addr[11:10] == 2'b10 ? "SEEDS" : "?";
    endcase
  endfunction

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // One transfer at a time. The injector reads the transfer state to decide
  // whether a reset met it in flight.
  bit          bus_busy     = 0;
  bit          bus_abort    = 0;
  bit          transfer_hit = 0;
  bit          transfer_write;
  logic [11:0] transfer_addr;
  logic [31:0] transfer_data;
  realtime     transfer_start;
  realtime     transfer_end;
  bit          hit_response;
  bit          hit_error;

  function automatic void bus_idle();
    ahb_hsel   = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize  = 3'd2;
    ahb_haddr  = '0;
  endfunction

  function automatic bit bus_down();
    return hresetn !== 1'b1 || bus_abort;
  endfunction

  task automatic bus_transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit error, output bit completed);
    int waits;
    rdata     = '0;
    error     = 0;
    completed = 0;
    wait (!bus_down());
    @(negedge hclk);
    if (bus_down())
      return;

    // address phase
    transfer_write = write;
    transfer_addr  = addr;
    transfer_data  = data;
    transfer_hit   = 0;
    transfer_start = $realtime;
    bus_busy       = 1;
    ahb_hsel       = 1;
    ahb_htrans     = 2'b10;
    ahb_hwrite     = write;
    ahb_hsize      = 3'd2;
    ahb_haddr      = addr;
    do
      @(posedge hclk);
    while (!bus_down() && ahb_hreadyout !== 1'b1);
    if (bus_down()) begin
      bus_busy = 0;
      return;
    end

    // data phase
    @(negedge hclk);
    if (bus_down()) begin
      bus_busy = 0;
      return;
    end
    bus_idle();
    ahb_hwdata = write ? data : 32'h0;
    waits      = 0;
    forever begin
      @(posedge hclk);
      if (bus_down()) begin
        bus_busy = 0;
        return;
      end
      if (ahb_hreadyout === 1'b1) begin
        rdata        = ahb_hrdata;
        error        = ahb_hresp === 1'b1;
        completed    = 1;
        transfer_end = $realtime;
        bus_busy     = 0;
        if (transfer_hit) begin
          hit_response = 1;
          hit_error    = error;
        end else if (write && !error) begin
          apply_write(addr, data);
        end
        return;
      end
      waits++;
      if (waits > 500) begin
        fail($sformatf("transfer to 0x%03h never completed", addr));
        bus_busy = 0;
        return;
      end
    end
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 0);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    bus_transfer(1, addr, data, rdata, error, completed);
    if (!completed)
      fail($sformatf("write of %s (0x%03h) was cut short", register_name(addr), addr));
    else if (error != expect_error)
      violation("-", $sformatf("0x%03h", addr), expect_error, error,
                $sformatf("write of %s = 0x%08h got %s", register_name(addr), data, error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    bit completed;
    bus_transfer(0, addr, '0, data, error, completed);
    if (!completed || error)
      fail($sformatf("read of %s (0x%03h) %s", register_name(addr), addr, completed ? "got ERROR" : "was cut short"));
  endtask

  task automatic poll_bit(logic [11:0] addr, int bit_index, bit value, int attempts, string what);
    logic [31:0] data;
    for (int k = 0; k < attempts; k++) begin
      reg_read(addr, data);
      if (data[bit_index] === value)
        return;
      bus_cycles(4);
    end
    fail($sformatf("timed out waiting for %s", what));
  endtask

  // ==========================================================================
  // Sample traffic
  // ==========================================================================

  bit     traffic_on    = 0;
  bit     traffic_abort = 0;
  bit     traffic_busy  = 0;
  longint traffic_sets  = 0;
  int     forced_ping   = -1;
  bit     model_on      = 0;
  bit     beams_checked = 0;

  rlp_reference model;
  cell_t        expected_cells [$];
  longint       cells_compared = 0;

  // staging as the bench sees it
  bit     set_open     = 0;
  int     next_channel = 0;
  int     staged_i [CHANNELS];
  int     staged_q [CHANNELS];
  bit     staged_ping;
  bit     staged_code;

  // chirp ping every eighth set, CW ping four sets later
  function automatic void ping_of_set(longint number, output bit ping, output bit code);
    ping = (number % 8 == 0) || (number % 8 == 4);
    code = number % 8 == 4;
    if (forced_ping >= 0) begin
      ping        = 1;
      code        = forced_ping[0];
      forced_ping = -1;
    end
  endfunction

  task automatic send_set();
    int period_cycles;
    int gap;
    int cycle;
    int offset;
    int sample_i;
    int sample_q;
    bit ping;
    bit code;
    period_cycles = shadow.live ? PERIOD_LF : PERIOD_HF;
    gap           = period_cycles / CHANNELS;
    ping_of_set(traffic_sets, ping, code);
    traffic_sets++;
    cycle = 0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      offset = ch * gap + traffic_rng.range(0, gap - 2);
      while (cycle < offset) begin
        @(negedge dut.core_clk);
        s_axis_tvalid = 0;
        cycle++;
        if (traffic_abort)
          return;
      end
      sample_i = traffic_rng.range(-1500, 1500);
      sample_q = traffic_rng.range(-1500, 1500);
      @(negedge dut.core_clk);
      s_axis_tvalid = 1;
      s_axis_tdata  = {4'(traffic_rng.word()), 12'(sample_q), 4'(traffic_rng.word()), 12'(sample_i)};
      s_axis_tuser  = ch == 0 ? {code, ping, 4'h0} : {2'(traffic_rng.range(0, 3)), 4'(ch)};
      cycle++;
      if (traffic_abort) begin
        s_axis_tvalid = 0;
        return;
      end
    end
    while (cycle < period_cycles) begin
      @(negedge dut.core_clk);
      s_axis_tvalid = 0;
      cycle++;
      if (traffic_abort)
        return;
    end
  endtask

  initial begin : traffic
    forever begin
      wait (traffic_on && !traffic_abort);
      traffic_busy = 1;
      send_set();
      s_axis_tvalid = 0;
      traffic_busy  = 0;
      if (traffic_abort)
        wait (!traffic_abort);
    end
  end

  function automatic void set_done();
    cell_t cell_value;
    sets_completed++;
    if (mac_expected < 8 * (shadow.live ? TAPS_LF : TAPS_HF))
      mac_expected = 8 * (shadow.live ? TAPS_LF : TAPS_HF);
    if (model_on) begin
      model.process_set(staged_i, staged_q, staged_ping, staged_code, cell_value);
      expected_cells.push_back(cell_value);
    end
  endfunction

  // beats as the core takes them
  always @(posedge dut.core_clk) begin
    int ch;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beats_accepted++;
      ch = int'(s_axis_tuser[3:0]);
      if (!shadow.run) begin
        set_open     = 0;
        next_channel = 0;
      end else if (ch == 0) begin
        set_open     = 1;
        next_channel = 1;
        staged_ping  = s_axis_tuser[4];
        staged_code  = s_axis_tuser[5];
        staged_i[0]  = int'($signed(s_axis_tdata[11:0]));
        staged_q[0]  = int'($signed(s_axis_tdata[27:16]));
      end else if (set_open && ch == next_channel) begin
        staged_i[ch] = int'($signed(s_axis_tdata[11:0]));
        staged_q[ch] = int'($signed(s_axis_tdata[27:16]));
        next_channel++;
        if (ch == 15) begin
          set_open     = 0;
          next_channel = 0;
          set_done();
        end
      end else begin
        set_open     = 0;
        next_channel = 0;
      end
    end
  end

  // ==========================================================================
  // Beam receiver
  // ==========================================================================

  int          word_position = 0;
  logic [31:0] received [4];

  function automatic void cell_received();
    cell_t cell_value;
    cells_received++;
    if (!beams_checked)
      return;
    if (expected_cells.size() == 0) begin
      fail("range cell received with none expected");
      return;
    end
    cell_value = expected_cells.pop_front();
    cells_compared++;
    for (int k = 0; k < 4; k++)
      if (received[k] !== cell_value.words[k])
        violation($sformatf("%0d", model.active_bank), $sformatf("cell %0d word %0d", cell_value.index, k),
                  cell_value.words[k], received[k], "beam word differs from the model");
  endfunction

  always @(posedge dut.core_clk) begin
    if (beam_valid === 1'b1 && beam_ready === 1'b1) begin
      if (int'(beam_index) != word_position)
        fail($sformatf("beam word %0d carries beam_index %0d", word_position, beam_index));
      received[word_position] = beam_data;
      word_position++;
      if (word_position == 4) begin
        word_position = 0;
        cell_received();
      end
    end
  end

  // ==========================================================================
  // Reset injection
  // ==========================================================================

  typedef struct {
    int          kind;
    int          activity;
    realtime     at;
    bit          in_flight;
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    bit          active_bank;
    bit          reading;
    bit          switching;
    string       outcome;
  } reset_record_t;

  reset_record_t record;
  bit            injector_done = 1;

  // per activity
  int assertions   [ACTIVITIES];
  int by_kind      [ACTIVITIES][4];
  int during       [ACTIVITIES];
  int in_bank      [ACTIVITIES][2];
  int exceptions   [ACTIVITIES];
  int outcomes     [ACTIVITIES][string];

  function automatic void core_reset_effects();
    core_reset_values(shadow);
    traffic_abort  = 1;
    traffic_on     = 0;
    beats_accepted = 0;
    sets_completed = 0;
    cells_received = 0;
    mac_expected   = 0;
    set_open       = 0;
    next_channel   = 0;
    word_position  = 0;
    expected_cells.delete();
  endfunction

  function automatic void bus_reset_effects();
    shadow.irq_enable = '0;
    switch_done_model = 0;
    switching_before  = 0;
    bus_abort         = 1;
    bus_idle();
  endfunction

  // rst_n is released at a random time, hresetn at a falling edge of hclk,
  // as the fabric releases it.
  task automatic hold_core_reset();
    longint first_edge;
    first_edge = core_edges;
    #((4.5 + 6.0 * inject_rng.fraction()) * PERIOD_REF_LF);
    while (core_edges - first_edge < 5)
      @(posedge dut.core_clk);
    #(3.0 * inject_rng.fraction());
    rst_n = 1;
  endtask

  task automatic assert_core_reset(bit with_bus);
    rst_n = 0;
    core_reset_effects();
    if (with_bus && hresetn === 1'b0)
      shadow.live = 0;
    hold_core_reset();
  endtask

  task automatic assert_bus_reset(bit with_core);
    hresetn = 0;
    bus_reset_effects();
    if (with_core && rst_n === 1'b0)
      shadow.live = 0;
    repeat (4 + inject_rng.range(0, 6))
      @(negedge hclk);
    hresetn = 1;
  endtask

  // The delay is real, so the reset falls anywhere between the edges of the
  // core clock and hclk.
  task automatic inject(int kind, real delay);
    bit  core_first;
    real second_delay;
    #(delay);
    record.at          = $realtime;
    record.in_flight   = bus_busy;
    record.write       = transfer_write;
    record.addr        = transfer_addr;
    record.data        = transfer_data;
    record.active_bank = shadow.active;
    record.switching   = dut.switching === 1'b1;
    if (record.activity == ACTIVITY_TAP_READ)
      record.reading = $realtime - last_tap_read < 1.5 * core_period;
    else if (record.activity == ACTIVITY_SEED_READ)
      record.reading = $realtime - last_seed_read < 2.5 * core_period;
    else
      record.reading = 0;
    transfer_hit = bus_busy;
    hit_response = 0;
    hit_error    = 0;
    now_reset    = reset_name(kind);
    now_reset_at = $realtime;
    case (kind)
      RESET_CORE: assert_core_reset(0);
      RESET_BUS:  assert_bus_reset(0);
      default: begin
        core_first   = inject_rng.chance(50);
        second_delay = 20.0 * inject_rng.fraction();
        fork
          begin
            if (!core_first)
              #(second_delay);
            assert_core_reset(1);
          end
          begin
            if (core_first)
              #(second_delay);
            assert_bus_reset(1);
          end
        join
      end
    endcase
    injector_done = 1;
  endtask

  // ==========================================================================
  // Recovery and checks
  // ==========================================================================

  task automatic wait_core_out_of_reset();
    poll_bit(REG_STATUS, STATUS_CORE_RESET, 0, 200, "STATUS.CORE_RESET = 0");
  endtask

  task automatic wait_switch_settled();
    poll_bit(REG_STATUS, STATUS_SWITCHING, 0, 200, "STATUS.SWITCHING = 0");
    bus_cycles(3);
  endtask

  // After a core reset the core clears the history and delay banks for 512
  // cycles, and the pipeline counts as idle meanwhile.
  task automatic recover(int kind);
    wait (injector_done && rst_n === 1'b1 && hresetn === 1'b1);
    bus_abort     = 0;
    traffic_abort = 0;
    if (kind != RESET_BUS) begin
      wait_core_out_of_reset();
      core_cycles(530);
    end else begin
      bus_cycles(3);
    end
  endtask

  // After rst_n alone the bus still answers, and the answer is kept with
  // the outcome of a window write.
  function automatic void count_outcome(string outcome, bit exception);
    if (record.kind == RESET_CORE && record.in_flight && record.addr[11:10] != 2'b00)
      outcome = {outcome, hit_error ? " after ERROR" : " after OKAY"};
    record.outcome = outcome;
    outcomes[record.activity][outcome] = outcomes[record.activity].exists(outcome)
                                         ? outcomes[record.activity][outcome] + 1 : 1;
    if (exception)
      exceptions[record.activity]++;
  endfunction

  // Every word of both tap banks and of the seed table, against the copies.
  // A TAPS or SEEDS write in flight at the reset may account for one word.
  function automatic void check_memories(bit use_record);
    int          diff_bank [$];
    int          diff_addr [$];
    logic [31:0] diff_word [$];
    logic [31:0] found;
    logic [31:0] new_word;
    bit          window_tap;
    bit          window_seed;
    bit          core_involved;
    int          load;
    int          address;
    bit          allowed;
    string       flight_text;

    flight_text = "";
    for (int bank = 0; bank < 2; bank++)
      for (int a = 0; a < 256; a++) begin
        found = bank_word(bank, a);
        if (found !== expect_taps[bank][a]) begin
          diff_bank.push_back(bank);
          diff_addr.push_back(a);
          diff_word.push_back(found);
        end
      end
    for (int a = 0; a < 256; a++) begin
      found = seed_word(a);
      if (found !== expect_seeds[a]) begin
        diff_bank.push_back(2);
        diff_addr.push_back(a);
        diff_word.push_back(found);
      end
    end

    window_tap    = use_record && record.in_flight && record.write && record.addr[11:10] == 2'b01;
    window_seed   = use_record && record.in_flight && record.write && record.addr[11:10] == 2'b10;
    core_involved = record.kind != RESET_BUS;
    address       = record.addr[9:2];
    load          = !record.active_bank;
    allowed       = 0;

    if (window_tap) begin
      new_word = {12'h000, record.data[19:0]};
      if (diff_bank.size() == 0) begin
        count_outcome("in no bank", 1);
        allowed = 1;
      end else if (diff_bank.size() == 1 && diff_addr[0] == address && diff_word[0] === new_word) begin
        if (diff_bank[0] == load) begin
          count_outcome("in the loading bank", 0);
          allowed = 1;
        end else if (diff_bank[0] == 1 && core_involved) begin
          count_outcome("in bank 1", 1);
          allowed = 1;
        end
      end
      if (allowed && diff_bank.size() == 1)
        expect_taps[diff_bank[0]][address] = new_word;
    end else if (window_seed) begin
      if (diff_bank.size() == 0) begin
        count_outcome("old word", 1);
        allowed = 1;
      end else if (diff_bank.size() == 1 && diff_bank[0] == 2 && diff_addr[0] == address
                   && diff_word[0] === record.data) begin
        count_outcome("new word", 0);
        expect_seeds[address] = record.data;
        allowed = 1;
      end
    end

    if (window_tap || window_seed)
      flight_text = $sformatf(" (%s write of 0x%08h to 0x%02h in flight, ACTIVE_BANK %0d)",
                          window_tap ? "TAPS" : "SEEDS", record.data, address, record.active_bank);
    if (!allowed)
      foreach (diff_bank[k]) begin
        if (diff_bank[k] == 2) begin
          violation("seeds", $sformatf("0x%02h", diff_addr[k]), expect_seeds[diff_addr[k]], diff_word[k],
                    {"seed word changed", flight_text});
          expect_seeds[diff_addr[k]] = diff_word[k];
        end else begin
          violation($sformatf("%0d", diff_bank[k]), $sformatf("0x%02h", diff_addr[k]),
                    expect_taps[diff_bank[k]][diff_addr[k]], diff_word[k], {"tap word changed", flight_text});
          expect_taps[diff_bank[k]][diff_addr[k]] = diff_word[k];
        end
      end
  endfunction

  // The core clock must run from the reference that the live select names.
  task automatic check_clock_source();
    realtime rise;
    for (int k = 0; k < 4; k++) begin
      @(posedge dut.core_clk);
      rise = shadow.live ? last_rise_lf : last_rise_hf;
      if ($realtime - rise > 0.001 || rise - $realtime > 0.001) begin
        violation("-", "core_clk", shadow.live, !shadow.live,
                  $sformatf("core clock edge off ref_%s", shadow.live ? "lf" : "hf"));
        return;
      end
    end
  endtask

  // Pause at a set boundary and wait for every completed set to leave as a
  // cell, so that the counters stand still while they are read.
  task automatic pause_traffic();
    int cycles;
    traffic_on = 0;
    wait (!traffic_busy);
    cycles = 0;
    while (cells_received < sets_completed && cycles < 6 * PERIOD_LF) begin
      @(posedge dut.core_clk);
      cycles++;
    end
    if (cells_received < sets_completed)
      fail($sformatf("%0d sets completed, %0d cells received", sets_completed, cells_received));
    core_cycles(40);
  endtask

  localparam int CHECKED = 10;
  logic [11:0] checked_registers [CHECKED] = '{REG_CONTROL, REG_CORE_STATUS, REG_SCALE, REG_SEGMENT_CELLS,
                                                REG_BEAT_COUNT, REG_CELL_COUNT, REG_MAC_CYCLES,
                                                REG_IRQ_ENABLE, REG_STATUS, REG_MODE};

  // A write cut by hresetn alone may have taken effect or not. The first
  // register that tells the two apart decides which copy is kept.
  task automatic check_registers(bit use_record);
    registers_t  alternative;
    bit          has_alternative;
    bit          decided;
    logic [31:0] found;
    logic [31:0] value;
    logic [31:0] other;

    has_alternative = use_record && record.kind == RESET_BUS && record.in_flight && record.write
                      && record.addr[11:10] == 2'b00;
    alternative = shadow;
    if (has_alternative)
      apply_register(alternative, record.addr, record.data);
    decided = 0;

    foreach (checked_registers[k]) begin
      reg_read(checked_registers[k], found);
      value = register_value(shadow, checked_registers[k]);
      other = register_value(alternative, checked_registers[k]);
      if (has_alternative && !decided && value !== other) begin
        decided = 1;
        if (found === other) begin
          shadow = alternative;
          count_outcome("new value", 0);
          continue;
        end else if (found === value) begin
          count_outcome("old value", 1);
          continue;
        end
      end
      if (found !== value)
        violation("-", $sformatf("0x%03h %s", checked_registers[k], register_name(checked_registers[k])),
                  value, found, "register");
    end
    if (has_alternative && !decided)
      count_outcome("no change", 0);

    if (ahb_irq !== (switch_done_model & shadow.irq_enable[IRQ_SWITCH_DONE]))
      violation("-", "ahb_irq", switch_done_model & shadow.irq_enable[IRQ_SWITCH_DONE], ahb_irq, "interrupt");
    if (dut.live_lf !== shadow.live)
      violation("-", "live select", shadow.live, dut.live_lf, "live clock select");
    check_clock_source();
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic stop_pipeline();
    if (shadow.run || traffic_on) begin
      pause_traffic();
      reg_write(REG_CONTROL, 0);
    end
    poll_bit(REG_CORE_STATUS, CORE_BUSY, 0, 400, "CORE_STATUS.BUSY = 0");
  endtask

  task automatic start_pipeline();
    if (!shadow.run)
      reg_write(REG_CONTROL, 1);
    traffic_sets = 0;
    traffic_on   = 1;
  endtask

  // A swap left pending goes through at the next set, which carries a ping
  // start of its code.
  task automatic resolve_pending();
    logic [31:0] data;
    if (!shadow.pending)
      return;
    forced_ping = shadow.pending_code;
    traffic_on  = 1;
    poll_bit(REG_CORE_STATUS, CORE_SWAP_PENDING, 0, 400, "the pending swap");
    shadow.active  = !shadow.active;
    shadow.pending = 0;
    reg_read(REG_CORE_STATUS, data);
    if (data[CORE_ACTIVE_BANK] !== shadow.active)
      violation("-", "0x014 CORE_STATUS", shadow.active, data[CORE_ACTIVE_BANK], "ACTIVE_BANK after a swap");
  endtask

  task automatic prepare(bit running, bit bank);
    resolve_pending();
    if (!running || bank != shadow.active)
      stop_pipeline();
    if (bank != shadow.active)
      reg_write(REG_SWAP, {31'h0, rng.chance(50)});
    if (shadow.segment > 6)
      reg_write(REG_SEGMENT_CELLS, 32'(rng.range(2, 4)));
    if (shadow.irq_enable == '0 && rng.chance(70))
      reg_write(REG_IRQ_ENABLE, 32'(rng.range(1, 15)));
    if (running && !traffic_on)
      start_pipeline();
  endtask

  function automatic real uniform(real span);
    return span * rng.fraction();
  endfunction

  // durations seen in the load, for the reset windows
  real core_transfer_ns = 180.0;
  real mode_window_ns   = 300.0;

  // ==========================================================================
  // Activities
  // ==========================================================================

  task automatic wait_read(bit taps);
    int cycles;
    cycles = 0;
    do begin
      @(posedge dut.core_clk);
      cycles++;
    end while (cycles < 8 * PERIOD_LF && (taps ? dut.tap_rd !== 1'b1
                                               : !(dut.seeds_cs === 1'b1 && dut.seeds_we === 1'b0)));
    if (cycles >= 8 * PERIOD_LF)
      fail($sformatf("no %s read seen", taps ? "tap" : "seed"));
  endtask

  // Returns just after the core edge that raised the window strobe, or at
  // the limit.
  task automatic wait_strobe(bit taps, real limit);
    realtime start;
    start = $realtime;
    while ($realtime - start < limit) begin
      @(posedge dut.core_clk);
      #0.001;
      if ((taps ? dut.tap_wr : dut.seed_wr) === 1'b1)
        return;
    end
  endtask

  // Some resets are aimed at the core's write strobe instead of the whole
  // transfer, since the bank may change between the strobe and the macro
  // edge that follows it.
  task automatic write_in_flight(int kind, logic [11:0] addr, logic [31:0] data, real window);
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    bit          aim;
    aim = addr[11:10] != 2'b00 && rng.chance(40);
    injector_done = 0;
    fork
      begin
        wait (bus_busy);
        if (aim) begin
          wait_strobe(addr[11:10] == 2'b01, 2.0 * window);
          inject(kind, uniform((addr[11:10] == 2'b01 ? 2.0 : 3.0) * core_period));
        end else begin
          inject(kind, uniform(window));
        end
      end
      bus_transfer(1, addr, data, rdata, error, completed);
    join
  endtask

  // Settle the hit transfer after rst_n alone, where the bus saw its
  // response. Core registers are back at reset, hclk registers and MODE
  // follow the response, and the windows are judged from the banks.
  function automatic void settle_core_reset_transfer();
    if (record.kind != RESET_CORE || !record.in_flight || !record.write || !hit_response || hit_error)
      return;
    if (record.addr[11:2] inside {REG_IRQ_ENABLE[11:2], REG_MODE[11:2], REG_STATUS[11:2]})
      apply_write(record.addr, record.data);
  endfunction

  function automatic void count_mode_response();
    if (record.kind == RESET_CORE && record.in_flight && record.addr[11:2] == REG_MODE[11:2])
      count_outcome(hit_error ? "MODE refused" : "MODE accepted", 0);
  endfunction

  task automatic activity_tap_read(int kind);
    prepare(1, rng.chance(50));
    if (rng.chance(30))
      reg_write(WINDOW_TAPS + 12'(4 * rng.range(0, 255)), new_tap_word());
    wait_read(1);
    injector_done = 0;
    inject(kind, uniform(0.9 * (shadow.live ? 8 * TAPS_LF : 8 * TAPS_HF) * core_period));
  endtask

  task automatic activity_tap_write(int kind);
    int address;
    prepare(rng.chance(70), rng.chance(50));
    repeat (rng.range(1, 3))
      reg_write(WINDOW_TAPS + 12'(4 * rng.range(0, 255)), new_tap_word());
    address = rng.range(0, 255);
    write_in_flight(kind, WINDOW_TAPS + 12'(4 * address), new_tap_word(), core_transfer_ns);
  endtask

  task automatic activity_seed_read(int kind);
    prepare(1, rng.chance(50));
    wait_read(0);
    injector_done = 0;
    inject(kind, uniform(60.0 * core_period));
  endtask

  task automatic activity_seed_write(int kind);
    int address;
    prepare(0, rng.chance(50));
    repeat (rng.range(1, 3)) begin
      address = rng.range(0, 255);
      reg_write(WINDOW_SEEDS + 12'(4 * address), new_seed_word(address));
    end
    address = rng.range(0, 255);
    write_in_flight(kind, WINDOW_SEEDS + 12'(4 * address), new_seed_word(address), core_transfer_ns);
  endtask

  task automatic activity_register(int kind);
    logic [11:0] addr;
    logic [31:0] data;
    real         window;
    int          choice;
    logic [31:0] rdata;
    bit          error;
    bit          completed;
    choice = rng.range(0, 8);
    window = core_transfer_ns;
    case (choice)
      0: begin
        prepare(rng.chance(50), rng.chance(50));
        addr = REG_SCALE;
        data = 32'(4'(shadow.scale + rng.range(1, 15)));
      end
      1: begin
        prepare(rng.chance(50), rng.chance(50));
        addr = REG_SEGMENT_CELLS;
        data = 32'(shadow.segment == 2 ? rng.range(3, 5) : 2);
      end
      2: begin
        prepare(rng.chance(50), rng.chance(50));
        addr   = REG_IRQ_ENABLE;
        data   = {28'h0, 4'(shadow.irq_enable + rng.range(1, 15))};
        window = 0.98 * PERIOD_BUS;
      end
      3: begin
        prepare(0, rng.chance(50));
        addr = REG_CONTROL;
        data = 32'h1;
      end
      4: begin
        prepare(0, rng.chance(50));
        addr = REG_SWAP;
        data = {31'h0, rng.chance(50)};
      end
      5: begin
        // running, with no set waiting, so the request stays pending
        prepare(1, rng.chance(50));
        pause_traffic();
        addr = REG_SWAP;
        data = {31'h0, rng.chance(50)};
      end
      6: begin
        prepare(rng.chance(50), rng.chance(50));
        wait_switch_settled();
        addr   = REG_STATUS;
        data   = 32'h0000_0040;
        window = 0.98 * PERIOD_BUS;
      end
      7: begin
        prepare(rng.chance(50), rng.chance(50));
        addr = REG_CORE_STATUS;
        data = 32'h0000_0038;
      end
      default: begin
        prepare(1, rng.chance(50));
        addr = rng.chance(50) ? REG_BEAT_COUNT : REG_CELL_COUNT;
        data = '0;
      end
    endcase
    injector_done = 0;
    fork
      begin
        wait (bus_busy);
        inject(kind, uniform(window));
      end
      bus_transfer(choice < 8, addr, data, rdata, error, completed);
    join
  endtask

  task automatic activity_mode(int kind);
    prepare(0, rng.chance(50));
    wait_switch_settled();
    write_in_flight(kind, REG_MODE, {31'h0, !shadow.live}, mode_window_ns);
  endtask

  // ==========================================================================
  // One reset
  // ==========================================================================

  task automatic one_reset(int activity, int kind);
    now_activity    = activity_names[activity];
    now_reset       = "none";
    record.kind     = kind;
    record.activity = activity;
    record.outcome  = "";
    case (activity)
      ACTIVITY_TAP_READ:   activity_tap_read(kind);
      ACTIVITY_TAP_WRITE:  activity_tap_write(kind);
      ACTIVITY_SEED_READ:  activity_seed_read(kind);
      ACTIVITY_SEED_WRITE: activity_seed_write(kind);
      ACTIVITY_REGISTER:   activity_register(kind);
      default:             activity_mode(kind);
    endcase
    recover(kind);
    settle_core_reset_transfer();
    count_mode_response();

    assertions[activity]++;
    by_kind[activity][kind]++;
    case (activity)
      ACTIVITY_TAP_READ, ACTIVITY_SEED_READ: during[activity] += record.reading;
      ACTIVITY_MODE:                         during[activity] += record.in_flight | record.switching;
      default:                               during[activity] += record.in_flight;
    endcase
    if (activity == ACTIVITY_TAP_WRITE)
      in_bank[activity][!record.active_bank]++;
    else
      in_bank[activity][record.active_bank]++;

    check_memories(1);
    wait_switch_settled();
    if (shadow.run || traffic_on)
      pause_traffic();
    check_registers(1);
    note($sformatf("reset %s %s at %.3f ns, ACTIVE_BANK %0d, %s%s", pad(reset_name(kind), 7),
                   pad(activity_names[activity], 10), record.at, record.active_bank,
                   record.in_flight ? $sformatf("%s 0x%03h in flight", register_name(record.addr), record.addr)
                                    : record.reading ? "read in progress"
                                    : record.switching ? "switch pending" : "no transfer in flight",
                   record.outcome == "" ? "" : $sformatf(", %s", record.outcome)));
    now_reset    = "none";
    now_activity = "between";
  endtask

  // ==========================================================================
  // Load and function check
  // ==========================================================================

  task automatic power_on();
    rst_n   = 0;
    hresetn = 0;
    bus_idle();
    core_reset_effects();
    shadow.live       = 0;
    shadow.irq_enable = '0;
    bus_cycles(12);
    hresetn = 1;
    bus_cycles(3);
    rst_n = 1;
    bus_cycles(2);
    traffic_abort = 0;
    wait_core_out_of_reset();
    core_cycles(530);
  endtask

  // Both banks and the seed table, every word distinct, with the window
  // durations measured on the way.
  task automatic load_banks();
    real total;
    total = 0.0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 256; a++) begin
        reg_write(WINDOW_TAPS + 12'(4 * a), new_tap_word());
        total += transfer_end - transfer_start;
      end
      reg_write(REG_SWAP, 32'h0);
    end
    core_transfer_ns = 0.95 * total / 512.0;
    for (int a = 0; a < 256; a++)
      reg_write(WINDOW_SEEDS + 12'(4 * a), new_seed_word(a));

    // a switch each way, timed from the address phase to SWITCHING low
    total = 0.0;
    for (int k = 0; k < 2; k++) begin
      reg_write(REG_MODE, {31'h0, !shadow.live});
      bus_cycles(1);
      wait (dut.switching === 1'b0);
      total += $realtime - transfer_start;
      wait_switch_settled();
    end
    mode_window_ns = 0.5 * total;
    reg_write(REG_IRQ_ENABLE, {28'h0, 4'(rng.range(1, 15))});
    note($sformatf("windows: core transfer %.1f ns, MODE write and switch %.1f ns", core_transfer_ns,
                   mode_window_ns));
  endtask

  task automatic function_check();
    int sets;
    now_activity = "function";
    resolve_pending();
    stop_pipeline();

    // even seeds check in LF, so that taps 56 to 119 are filtered too
    wait_switch_settled();
    if (shadow.live != (seed % 2 == 0)) begin
      reg_write(REG_MODE, {31'h0, !shadow.live});
      wait_switch_settled();
    end

    // a quiet core reset, so the model starts from the reset state
    @(negedge hclk);
    #(uniform(PERIOD_BUS));
    injector_done = 0;
    record.kind     = RESET_CORE;
    record.activity = ACTIVITY_TAP_READ;
    record.in_flight = 0;
    now_reset    = "rst_n";
    now_reset_at = $realtime;
    assert_core_reset(0);
    injector_done = 1;
    recover(RESET_CORE);
    check_memories(0);
    check_registers(0);
    now_reset = "none";

    model = new();
    model.mode_lf = shadow.live;
    for (int bank = 0; bank < 2; bank++)
      for (int a = 0; a < 256; a++) begin
        model.taps[bank][a]        = expect_taps[bank][a][19:0];
        model.tap_written[bank][a] = 1;
      end
    for (int a = 0; a < 256; a++) begin
      model.seeds[a]        = expect_seeds[a];
      model.seed_written[a] = 1;
    end
    reg_write(REG_SCALE, shadow.live ? 11 : 10);
    reg_write(REG_SEGMENT_CELLS, 2);
    model.scale_shift   = shadow.scale;
    model.segment_cells = shadow.segment;

    // one survey on each bank, both codes, all four segments
    sets = shadow.live ? 10 : 14;
    model_on      = 1;
    beams_checked = 1;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        reg_write(REG_SWAP, 32'h0);
        model.swap_request(0, 0);
      end
      start_pipeline();
      wait (traffic_sets == sets);
      stop_pipeline();
    end
    model_on      = 0;
    beams_checked = 0;
    if (expected_cells.size() != 0)
      fail($sformatf("%0d range cells never arrived", expected_cells.size()));
    if (model.unwritten_reads != 0)
      fail("the model read words that the bench never wrote");
    note($sformatf("function check: %0d cells compared with the model, %s", cells_compared,
                   shadow.live ? "LF" : "HF"));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  function automatic string outcome_text(int activity);
    int    counts [string];
    string text;
    counts = outcomes[activity];
    text   = "";
    foreach (counts[name])
      text = {text, text == "" ? "" : ", ", $sformatf("%s %0d", name, counts[name])};
    return text == "" ? "" : {"(", text, ")"};
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : run
    int order [ACTIVITIES];
    int total;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rounds=%d", rounds));
    void'($value$plusargs("period_ns=%f", period_hf));
    rng         = new(seed);
    inject_rng  = new(seed + 1000);
    traffic_rng = new(seed + 2000);
    phase_hf    = period_hf * rng.fraction();
    phase_lf    = PERIOD_REF_LF * rng.fraction();
    phase_bus   = PERIOD_BUS * rng.fraction();
    clocks_start = 1;
    $display("RUN seed=%0d rounds=%0d ref_hf %.3f ns, ref_lf %.3f ns, hclk %.3f ns", seed, rounds,
             period_hf, PERIOD_REF_LF, PERIOD_BUS);

    power_on();
    load_banks();
    check_memories(0);
    check_registers(0);

    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < ACTIVITIES; k++)
        order[k] = k;
      for (int k = ACTIVITIES - 1; k > 0; k--) begin
        int j;
        int swap;
        j        = rng.range(0, k);
        swap     = order[k];
        order[k] = order[j];
        order[j] = swap;
      end
      foreach (order[k]) begin
        case ((round + order[k]) % 5)
          0, 2:    one_reset(order[k], RESET_CORE);
          1, 3:    one_reset(order[k], RESET_BUS);
          default: one_reset(order[k], RESET_BOTH);
        endcase
      end
    end

    function_check();

    total = 0;
    for (int a = 0; a < ACTIVITIES; a++) begin
      total += assertions[a];
      $display("ACTIVITY %s assertions %3d  rst_n %3d  hresetn %3d  both %3d  during %3d  bank0 %3d  bank1 %3d  exceptions %3d %s",
               pad(activity_names[a], 10), assertions[a], by_kind[a][RESET_CORE], by_kind[a][RESET_BUS],
               by_kind[a][RESET_BOTH], during[a], in_bank[a][0], in_bank[a][1], exceptions[a],
               outcome_text(a));
    end
    if (cells_compared == 0)
      fail("no range cell was compared with the model");
    $display("SUMMARY seed=%0d assertions=%0d cells_compared=%0d errors=%0d", seed, total, cells_compared, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
