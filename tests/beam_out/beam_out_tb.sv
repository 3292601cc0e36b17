// ---------------------------------------------------------------------------
// beam_out_tb.sv  Unit testbench of the beam output FIFO
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module beam_out_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real PERIOD     = 10.0;
  localparam int  DEPTH      = 32;
  localparam int  CELL_WORDS = 4;
  localparam int  PHASES     = 7;

  int seed = 1;

  // Traffic of each phase. Gaps are idle cycles before a word, within a
  // cell and before the first word of the next one. A stall holds
  // beam_ready low for stall_min to stall_max cycles.
  typedef struct {
    int cycles;
    int word_gap_min;
    int word_gap_max;
    int cell_gap_min;
    int cell_gap_max;
    int ready_percent;
    int stall_percent;
    int stall_min;
    int stall_max;
  } traffic_t;

  string    phase_names [PHASES] = '{"steady", "back_to_back", "engine_rate", "long_stalls",
                                     "near_full", "balanced", "sparse"};
  traffic_t phases      [PHASES];

  function automatic void load_phases();
    //              cycles  word gap  cell gap  ready %  stall %  stall cycles
    phases[0] = '{  2000,    0,  3,    0, 12,    80,      1,        5,  30};
    phases[1] = '{  2000,    0,  0,    0,  0,    55,      2,        2,  20};
    phases[2] = '{  2000,    7,  7,    7,  7,    90,      1,       40, 150};
    phases[3] = '{  3000,    0,  1,    0,  6,    70,      3,       40, 200};
    phases[4] = '{  4000,    0,  2,    0,  4,    35,      0,        0,   0};
    phases[5] = '{  3000,    0,  1,    0,  3,    50,      1,        3,  12};
    phases[6] = '{  1000,    0,  9,   10, 40,    30,      2,       10,  60};
  endfunction

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n      = 0;
  logic        word_valid = 0;
  logic [1:0]  word_index = '0;
  logic [31:0] word_data  = '0;
  logic        beam_ready = 0;
  logic [31:0] beam_data;
  logic [1:0]  beam_index;
  logic        beam_valid;
  logic        overflow_event;
  logic        cell_event;

  beam_out dut (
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

  initial begin : clock
    clk = 1'b0;
    forever
      #(PERIOD / 2.0) clk = ~clk;
  end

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

  function automatic string word_text(logic [33:0] word);
    return $sformatf("%0d:%08h", word[33:32], word[31:0]);
  endfunction

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  // uniform in low .. high inclusive
  function automatic int pick(int low, int high);
    longint unsigned span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'((next_random() >> 16) % span);
  endfunction

  function automatic bit chance(int percent);
    return pick(0, 99) < percent;
  endfunction

  function automatic logic [31:0] random_word();
    return 32'(next_random() >> 32);
  endfunction

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Words accepted and not yet taken, the one on the port included, as
  // {index, data}
  logic [33:0] held [$];
  bit          dropping;
  bit          expect_overflow;
  bit          expect_cell;
  bit          stalled;
  logic [33:0] offered;

  // Words of refused cells, to name them if they ever come out
  int          refused_cell [logic [33:0]];

  // ==========================================================================
  // Counts
  // ==========================================================================

  int cycles;
  int cells;
  int cells_refused;
  int words_accepted;
  int words_taken;
  int words_reset;
  int push_and_pop;
  int ready_rise_with_push;
  int push_and_pop_one_held;
  int push_and_pop_near_full;
  int admitted_four_free;
  int refused_three_free;
  int refused_in_a_row;
  int stall_length;
  int longest_stall;

  // ==========================================================================
  // Stimulus state
  // ==========================================================================

  traffic_t traffic;
  int       next_index;
  int       idle_left;
  int       stall_left;
  bit       last_ready;
  bit       last_refused;

  // ==========================================================================
  // One cycle
  // ==========================================================================

  // Inputs change and outputs are checked at the falling edge. The model
  // then works out the rising edge that follows from the inputs just
  // driven, so the next falling edge has its expected outputs ready. A word
  // is expected on an idle port, and its events, one edge after it is
  // presented, which is the latency of the output registers.

  task automatic check_outputs();
    logic [33:0] port;

    port = {beam_index, beam_data};

    // port against the queue
    if (beam_valid !== (held.size() != 0)) begin
      fail($sformatf("beam_valid %b with %0d words held", beam_valid, held.size()));
    end else if (beam_valid && port !== held[0]) begin
      if (refused_cell.exists(port))
        fail($sformatf("word %s of refused cell %0d on the port, %s expected",
                       word_text(port), refused_cell[port], word_text(held[0])));
      else
        fail($sformatf("word %s on the port, %s expected", word_text(port), word_text(held[0])));
    end

    // hold under stall
    if (stalled && (beam_valid !== 1'b1 || port !== offered))
      fail($sformatf("port changed under stall: valid %b word %s, %s was offered",
                     beam_valid, word_text(port), word_text(offered)));

    // events
    if (overflow_event !== expect_overflow)
      fail($sformatf("overflow_event %b, %b expected", overflow_event, expect_overflow));
    if (cell_event !== expect_cell)
      fail($sformatf("cell_event %b, %b expected", cell_event, expect_cell));
  endtask

  task automatic drive_inputs();
    if (idle_left > 0) begin
      idle_left--;
      word_valid = 1'b0;
      word_index = 2'(pick(0, 3));
    end else begin
      word_valid = 1'b1;
      word_index = 2'(next_index);
      next_index = (next_index + 1) % CELL_WORDS;
      if (next_index == 0)
        idle_left = pick(traffic.cell_gap_min, traffic.cell_gap_max);
      else
        idle_left = pick(traffic.word_gap_min, traffic.word_gap_max);
    end
    word_data = random_word();

    last_ready = beam_ready;
    if (stall_left > 0) begin
      stall_left--;
      beam_ready = 1'b0;
    end else if (chance(traffic.stall_percent)) begin
      stall_left = pick(traffic.stall_min, traffic.stall_max) - 1;
      beam_ready = 1'b0;
    end else begin
      beam_ready = chance(traffic.ready_percent);
    end
  endtask

  task automatic update_model();
    logic [33:0] word;
    int          count;
    bit          first;
    bit          refused;
    bit          take;
    bit          accept;

    word    = {word_index, word_data};
    count   = held.size();
    first   = word_valid && word_index == 2'd0;
    refused = first && DEPTH - count < CELL_WORDS;
    take    = count != 0 && beam_ready;
    accept  = word_valid && (first ? !refused : !dropping);

    // cell admission
    if (first) begin
      cells++;
      dropping = refused;
      if (refused) begin
        cells_refused++;
        if (last_refused)
          refused_in_a_row++;
        if (count == DEPTH - 3)
          refused_three_free++;
      end else if (count == DEPTH - 4) begin
        admitted_four_free++;
      end
      last_refused = refused;
    end
    expect_cell     = first;
    expect_overflow = refused;

    // port
    stalled = count != 0 && !beam_ready;
    offered = count != 0 ? held[0] : '0;
    if (stalled)
      stall_length++;
    else
      stall_length = 0;
    if (stall_length > longest_stall)
      longest_stall = stall_length;

    // queue
    if (take) begin
      void'(held.pop_front());
      words_taken++;
    end
    if (accept) begin
      held.push_back(word);
      words_accepted++;
    end else if (word_valid) begin
      refused_cell[word] = cells;
    end
    if (held.size() > DEPTH)
      fail($sformatf("%0d words held, the FIFO has %0d places", held.size(), DEPTH));

    // coincidences
    if (accept && take) begin
      push_and_pop++;
      if (!last_ready)
        ready_rise_with_push++;
      if (count == 1)
        push_and_pop_one_held++;
      if (count >= DEPTH - 4)
        push_and_pop_near_full++;
    end
  endtask

  // The outputs come from registers, so driving the inputs must not move
  // them before the next rising edge.
  task automatic cycle();
    logic [36:0] outputs;

    @(negedge clk);
    cycles++;
    check_outputs();
    outputs = {beam_valid, beam_index, beam_data, overflow_event, cell_event};
    drive_inputs();
    update_model();
    #(PERIOD / 4.0);
    if ({beam_valid, beam_index, beam_data, overflow_event, cell_event} !== outputs)
      fail("outputs moved between clock edges after an input change");
  endtask

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The reset is asserted mid-stream, words held included, and released
  // at a falling edge. The cell in progress is abandoned.
  task automatic reset_block(int length);
    @(negedge clk);
    if (rst_n)
      check_outputs();
    rst_n      = 1'b0;
    word_valid = 1'b0;
    beam_ready = 1'b0;
    words_reset += held.size();
    held.delete();
    dropping        = 1'b0;
    expect_overflow = 1'b0;
    expect_cell     = 1'b0;
    stalled         = 1'b0;
    last_refused    = 1'b0;
    next_index      = 0;
    idle_left       = 0;
    stall_left      = 0;
    stall_length    = 0;
    #1;
    repeat (length) begin
      if (beam_valid !== 1'b0 || overflow_event !== 1'b0 || cell_event !== 1'b0)
        fail($sformatf("in reset: beam_valid %b overflow_event %b cell_event %b",
                       beam_valid, overflow_event, cell_event));
      @(negedge clk);
    end
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic run_phase(string name, traffic_t settings);
    int first_cycle;
    int first_refused;

    traffic       = settings;
    first_cycle   = cycles;
    first_refused = cells_refused;
    repeat (traffic.cycles)
      cycle();
    $display("PHASE %s cycles %0d, %0d words held at the end, %0d cells refused",
             name, cycles - first_cycle, held.size(), cells_refused - first_refused);
  endtask

  task automatic drain();
    traffic.ready_percent = 100;
    traffic.stall_percent = 0;
    idle_left             = 1 << 30;
    stall_left            = 0;
    repeat (2 * DEPTH)
      cycle();
    if (held.size() != 0)
      fail($sformatf("%0d words still held after the drain", held.size()));
    if (words_taken + words_reset + held.size() != words_accepted)
      fail($sformatf("%0d words accepted, %0d taken and %0d cleared by reset",
                     words_accepted, words_taken, words_reset));
  endtask

  task automatic coverage_check(string name, int value, int least);
    if (value < least)
      fail($sformatf("stimulus reached %s %0d times, at least %0d needed", name, value, least));
  endtask

  task automatic end_run();
    $display("COVERAGE push_and_pop=%0d ready_rise_with_push=%0d push_and_pop_one_held=%0d push_and_pop_near_full=%0d",
             push_and_pop, ready_rise_with_push, push_and_pop_one_held, push_and_pop_near_full);
    $display("COVERAGE admitted_four_free=%0d refused_three_free=%0d refused_in_a_row=%0d longest_stall=%0d",
             admitted_four_free, refused_three_free, refused_in_a_row, longest_stall);
    coverage_check("push_and_pop", push_and_pop, 1);
    coverage_check("ready_rise_with_push", ready_rise_with_push, 1);
    coverage_check("push_and_pop_one_held", push_and_pop_one_held, 1);
    coverage_check("push_and_pop_near_full", push_and_pop_near_full, 1);
    coverage_check("admitted_four_free", admitted_four_free, 1);
    coverage_check("refused_three_free", refused_three_free, 1);
    coverage_check("refused_in_a_row", refused_in_a_row, 1);
    coverage_check("longest_stall", longest_stall, DEPTH);
    $display("SUMMARY seed=%0d cycles=%0d cells=%0d cells_refused=%0d words_accepted=%0d words_taken=%0d errors=%0d",
             seed, cycles, cells, cells_refused, words_accepted, words_taken, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : watchdog
    #(PERIOD * 40000.0);
    fail("watchdog: run did not finish");
    end_run();
  end

  initial begin : main
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    random_state = longint'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    if (random_state == 0)
      random_state = 1;
    load_phases();
    traffic = phases[0];

    reset_block(3);
    for (int number = 0; number < 4; number++)
      run_phase(phase_names[number], phases[number]);

    reset_block(2);
    for (int number = 4; number < PHASES; number++)
      run_phase(phase_names[number], phases[number]);

    drain();
    end_run();
  end

endmodule
