// ---------------------------------------------------------------------------
// rlp_model.sv  Bit-exact reference model of the range-line processor
// ---------------------------------------------------------------------------

package rlp_model;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_STATUS        = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE    = 12'h008;
  localparam logic [11:0] REG_MODE          = 12'h00C;
  localparam logic [11:0] REG_CONTROL       = 12'h010;
  localparam logic [11:0] REG_CORE_STATUS   = 12'h014;
  localparam logic [11:0] REG_SWAP          = 12'h018;
  localparam logic [11:0] REG_SCALE         = 12'h01C;
  localparam logic [11:0] REG_SEGMENT_CELLS = 12'h020;
  localparam logic [11:0] REG_BEAT_COUNT    = 12'h024;
  localparam logic [11:0] REG_CELL_COUNT    = 12'h028;
  localparam logic [11:0] REG_MAC_CYCLES    = 12'h02C;
  localparam logic [11:0] WINDOW_TAPS       = 12'h400;
  localparam logic [11:0] WINDOW_SEEDS      = 12'h800;

  // ID fields, release 1.2
  localparam logic [15:0] ID_CODE           = 16'h554D;
  localparam logic [7:0]  ID_VERSION        = 8'h01;
  localparam logic [7:0]  ID_REVISION       = 8'h02;
  localparam logic [31:0] ID_VALUE          = {ID_CODE, ID_VERSION, ID_REVISION};

  // STATUS bits
  localparam int STATUS_CORE_RESET    = 0;
  localparam int STATUS_SWITCHING     = 1;
  localparam int STATUS_LIVE_LF       = 2;
  localparam int STATUS_FIFO_OVERFLOW = 3;
  localparam int STATUS_INPUT_OVERRUN = 4;
  localparam int STATUS_SEQUENCE      = 5;
  localparam int STATUS_SWITCH_DONE   = 6;

  // IRQ_ENABLE bits, one for each sticky STATUS bit from bit 3
  localparam int          IRQ_ENABLE_WIDTH  = 4;
  localparam int          IRQ_SWITCH_DONE   = 3;
  localparam logic [31:0] IRQ_ENABLE_MASK   = 32'h0000_000F;

  // CORE_STATUS bits
  localparam int CORE_BUSY            = 0;
  localparam int CORE_SWAP_PENDING    = 1;
  localparam int CORE_ACTIVE_BANK     = 2;
  localparam int CORE_FIFO_OVERFLOW   = 3;
  localparam int CORE_INPUT_OVERRUN   = 4;
  localparam int CORE_SEQUENCE        = 5;

  // Schedule
  localparam int TAPS_HF        = 56;
  localparam int TAPS_LF        = 120;
  localparam int PERIOD_HF      = 512;
  localparam int PERIOD_LF      = 1024;
  localparam int HISTORY_DEPTH  = 128;
  localparam int DELAY_DEPTH    = 32;
  localparam int CHANNELS       = 16;

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  // The bench draws every stimulus from this generator so that a run depends
  // only on its +seed, and not on the simulator's own random state.
  class rlp_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned word();
      longint unsigned value;
      value = next();
      return int'(value >> 32);
    endfunction

    // uniform in lo .. hi inclusive
    function int range(int lo, int hi);
      longint unsigned span;
      span = longint'(hi) - longint'(lo) + 1;
      return lo + int'((next() >> 16) % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function real fraction();
      return real'(next() >> 11) / 9007199254740992.0;
    endfunction
  endclass

  // ==========================================================================
  // Arithmetic functions
  // ==========================================================================

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint sext(longint value, int width);
    longint mask;
    longint sign;
    mask = (64'sd1 <<< width) - 1;
    sign = 64'sd1 <<< (width - 1);
    value = value & mask;
    return (value ^ sign) - sign;
  endfunction

  function automatic longint scale_output(longint y, int shift);
    if (shift == 0)
      return sat16(y);
    return sat16((y + (64'sd1 <<< (shift - 1))) >>> shift);
  endfunction

  function automatic int round_nearest(real x);
    if (x >= 0.0)
      return $rtoi(x + 0.5);
    return -$rtoi(-x + 0.5);
  endfunction

  function automatic logic [31:0] beam_word(longint i, longint q);
    logic [15:0] word_i;
    logic [15:0] word_q;
    word_i = 16'(sat16(i));
    word_q = 16'(sat16(q));
    return {word_q, word_i};
  endfunction

  // ==========================================================================
  // Bus-side registers
  // ==========================================================================

  // IRQ_ENABLE and STATUS.SWITCH_DONE are hclk registers, which hresetn
  // clears and a core reset leaves alone.
  class rlp_bus_registers;
    logic [IRQ_ENABLE_WIDTH-1:0] irq_enable;
    bit                          switch_done;

    function new();
      bus_reset();
    endfunction

    function void bus_reset();
      irq_enable  = '0;
      switch_done = 0;
    endfunction

    function void irq_enable_write(logic [31:0] data);
      irq_enable = data[IRQ_ENABLE_WIDTH-1:0];
    endfunction

    // Only bit 6 of STATUS can be written. Callers apply a switch that ends
    // in the cycle of the write after it, so that the switch wins.
    function void status_write(logic [31:0] data);
      if (data[STATUS_SWITCH_DONE])
        switch_done = 0;
    endfunction

    function void switch_finished();
      switch_done = 1;
    endfunction

    function logic [31:0] status_value(bit core_in_reset, bit switching, bit live_lf, logic [2:0] sticky);
      return {25'h0, switch_done, sticky, live_lf, switching, core_in_reset};
    endfunction

    // level that ahb_irq takes one hclk cycle later
    function bit irq_level(logic [2:0] sticky);
      return (|(sticky & irq_enable[2:0])) || (switch_done && irq_enable[IRQ_SWITCH_DONE]);
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  typedef struct {
    longint      index;
    logic [31:0] words [4];
  } cell_t;

  class rlp_reference;

    // configuration
    bit          mode_lf;
    int          scale_shift;
    int          segment_cells;

    // tap banks and swap state
    logic [19:0] taps [2][256];
    bit          tap_written [2][256];
    bit          active_bank;
    bit          swap_pending;
    bit          swap_code;
    int          swaps_done;

    // seeds table
    logic [31:0] seeds [256];
    bit          seed_written [256];

    // reads of table words never written, which the design would take from
    // a memory in an unknown state
    int          unwritten_reads;

    // history and delay line
    int          history_i [CHANNELS][HISTORY_DEPTH];
    int          history_q [CHANNELS][HISTORY_DEPTH];
    int          delay_i   [2*CHANNELS][DELAY_DEPTH];
    int          delay_q   [2*CHANNELS][DELAY_DEPTH];

    // focusing recursion, per code and element
    bit          code_valid [2];
    int          segment    [2];
    int          cell_count [2];
    logic [31:0] state_d    [2][CHANNELS];
    logic [23:0] state_d1   [2][CHANNELS];
    logic [15:0] state_d2   [2][CHANNELS];
    logic [31:0] state_p    [2][CHANNELS];
    logic [23:0] state_p1   [2][CHANNELS];
    logic [15:0] state_p2   [2][CHANNELS];
    int          weight     [2][CHANNELS];
    bit          active     [2][CHANNELS];

    // sample index since the last core reset
    longint      sample_index;

    // rotation coefficients
    int          cos_table [256];
    int          sin_table [256];

    // filter outputs of the last set
    longint      last_y_i [2][CHANNELS];
    longint      last_y_q [2][CHANNELS];

    function new();
      real angle;
      for (int k = 0; k < 256; k++) begin
        angle = 2.0 * 3.14159265358979323846 * real'(k) / 256.0;
        cos_table[k] = round_nearest(511.0 * $cos(angle));
        sin_table[k] = round_nearest(511.0 * $sin(angle));
      end
      for (int bank = 0; bank < 2; bank++)
        for (int word = 0; word < 256; word++) begin
          taps[bank][word]        = '0;
          tap_written[bank][word] = 0;
        end
      for (int word = 0; word < 256; word++) begin
        seeds[word]        = '0;
        seed_written[word] = 0;
      end
      unwritten_reads = 0;
      mode_lf = 0;
      core_reset();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // The tap and seed banks keep their contents, while ACTIVE_BANK and the
    // pending swap are core registers and return to their reset values.
    function void core_reset();
      scale_shift   = 10;
      segment_cells = 64;
      active_bank   = 0;
      swap_pending  = 0;
      swap_code     = 0;
      sample_index  = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int k = 0; k < HISTORY_DEPTH; k++) begin
          history_i[ch][k] = 0;
          history_q[ch][k] = 0;
        end
      for (int stream = 0; stream < 2 * CHANNELS; stream++)
        for (int k = 0; k < DELAY_DEPTH; k++) begin
          delay_i[stream][k] = 0;
          delay_q[stream][k] = 0;
        end
      for (int code = 0; code < 2; code++) begin
        code_valid[code] = 0;
        segment[code]    = 0;
        cell_count[code] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Host writes
    // ------------------------------------------------------------------------

    function int taps_per_code();
      return mode_lf ? TAPS_LF : TAPS_HF;
    endfunction

    function void tap_write(int index, logic [19:0] data);
      taps[!active_bank][index & 255]        = data;
      tap_written[!active_bank][index & 255] = 1;
    endfunction

    function void seed_write(int index, logic [31:0] data);
      seeds[index & 255]        = data;
      seed_written[index & 255] = 1;
    endfunction

    // A swap while idle changes the banks at once. One made while running
    // waits for the next ping start of its code.
    function void swap_request(bit code, bit running);
      if (running) begin
        swap_pending = 1;
        swap_code    = code;
      end else begin
        active_bank = !active_bank;
        swaps_done++;
      end
    endfunction

    // A request still waiting when the pipeline goes idle takes effect then,
    // as one made while idle does.
    function void pipeline_idle();
      if (swap_pending) begin
        active_bank  = !active_bank;
        swap_pending = 0;
        swaps_done++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Matched filter
    // ------------------------------------------------------------------------

    function void filter(int ch, int code, output longint y_i, output longint y_q);
      longint x_i;
      longint x_q;
      longint t_i;
      longint t_q;
      logic [19:0] tap;
      int slot;
      y_i = 0;
      y_q = 0;
      for (int t = 0; t < taps_per_code(); t++) begin
        slot = int'((sample_index - t) & (HISTORY_DEPTH - 1));
        x_i  = history_i[ch][slot];
        x_q  = history_q[ch][slot];
        tap  = taps[active_bank][code * 128 + t];
        if (!tap_written[active_bank][code * 128 + t])
          unwritten_reads++;
        t_i  = sext(longint'(tap[9:0]), 10);
        t_q  = sext(longint'(tap[19:10]), 10);
        y_i += x_i * t_i - x_q * t_q;
        y_q += x_i * t_q + x_q * t_i;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Focusing recursion
    // ------------------------------------------------------------------------

    function void seed_element(int code, int element, int seg);
      logic [31:0] word0;
      logic [31:0] word1;
      logic [31:0] word2;
      logic [31:0] word3;
      int base;
      base  = seg * 64 + element * 4;
      for (int word = 0; word < 4; word++)
        if (!seed_written[base + word])
          unwritten_reads++;
      word0 = seeds[base];
      word1 = seeds[base + 1];
      word2 = seeds[base + 2];
      word3 = seeds[base + 3];
      state_d [code][element] = {word0[15:0], 16'h0000};
      state_p [code][element] = {word0[31:16], 16'h0000};
      state_d1[code][element] = {word1[15:0], 8'h00};
      state_p1[code][element] = {word1[31:16], 8'h00};
      state_d2[code][element] = word2[15:0];
      state_p2[code][element] = word2[31:16];
      weight  [code][element] = int'(word3[9:0]);
      active  [code][element] = word3[16];
    endfunction

    function void advance_element(int code, int element);
      logic [31:0] d;
      logic [23:0] d1;
      logic [31:0] p;
      logic [23:0] p1;
      d  = state_d[code][element];
      d1 = state_d1[code][element];
      p  = state_p[code][element];
      p1 = state_p1[code][element];
      state_d [code][element] = d + {{8{d1[23]}}, d1};
      state_d1[code][element] = d1 + {{8{state_d2[code][element][15]}}, state_d2[code][element]};
      state_p [code][element] = p + {{8{p1[23]}}, p1};
      state_p1[code][element] = p1 + {{8{state_p2[code][element][15]}}, state_p2[code][element]};
    endfunction

    function void step_code(int code, bit ping_start);
      int next_count;
      next_count = (cell_count[code] + 1) & 16'hFFFF;
      if (ping_start) begin
        code_valid[code] = 1;
        segment[code]    = 0;
        cell_count[code] = 0;
        for (int element = 0; element < CHANNELS; element++)
          seed_element(code, element, 0);
      end else if (code_valid[code] && segment[code] < 3 && next_count == segment_cells) begin
        segment[code]    = segment[code] + 1;
        cell_count[code] = 0;
        for (int element = 0; element < CHANNELS; element++)
          seed_element(code, element, segment[code]);
      end else if (code_valid[code]) begin
        cell_count[code] = next_count;
        for (int element = 0; element < CHANNELS; element++)
          advance_element(code, element);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Focusing engine, one element
    // ------------------------------------------------------------------------

    function void focus_element(int code, int element, output longint e_i, output longint e_q);
      logic [31:0] d;
      logic [31:0] p;
      int stream;
      int whole;
      int fraction;
      int angle;
      longint x0_i;
      longint x0_q;
      longint x1_i;
      longint x1_q;
      longint v_i;
      longint v_q;
      longint r_i;
      longint r_q;
      d        = state_d[code][element];
      p        = state_p[code][element];
      stream   = 16 * code + element;
      whole    = int'(d[31:27]);
      fraction = int'(d[26:19]);
      angle    = int'(p[31:24]);
      x0_i = delay_i[stream][int'((sample_index - whole) & (DELAY_DEPTH - 1))];
      x0_q = delay_q[stream][int'((sample_index - whole) & (DELAY_DEPTH - 1))];
      x1_i = delay_i[stream][int'((sample_index - whole - 1) & (DELAY_DEPTH - 1))];
      x1_q = delay_q[stream][int'((sample_index - whole - 1) & (DELAY_DEPTH - 1))];
      v_i  = x0_i + (((x1_i - x0_i) * fraction) >>> 8);
      v_q  = x0_q + (((x1_q - x0_q) * fraction) >>> 8);
      r_i  = (v_i * cos_table[angle] - v_q * sin_table[angle]) >>> 9;
      r_q  = (v_i * sin_table[angle] + v_q * cos_table[angle]) >>> 9;
      e_i  = (r_i * weight[code][element]) >>> 9;
      e_q  = (r_q * weight[code][element]) >>> 9;
    endfunction

    // ------------------------------------------------------------------------
    // One sample set, one range cell
    // ------------------------------------------------------------------------

    function void process_set(input int sample_i [CHANNELS], input int sample_q [CHANNELS],
                              input bit ping_start, input bit ping_code, output cell_t result);
      int slot;
      longint y_i;
      longint y_q;
      longint e_i;
      longint e_q;
      longint sum_i [2];
      longint sum_q [2];

      // history write
      slot = int'(sample_index & (HISTORY_DEPTH - 1));
      for (int ch = 0; ch < CHANNELS; ch++) begin
        history_i[ch][slot] = sample_i[ch];
        history_q[ch][slot] = sample_q[ch];
      end

      // pending swap at the ping start of its code
      if (swap_pending && ping_start && ping_code == swap_code) begin
        active_bank  = !active_bank;
        swap_pending = 0;
        swaps_done++;
      end

      // filter and delay-line write
      slot = int'(sample_index & (DELAY_DEPTH - 1));
      for (int code = 0; code < 2; code++)
        for (int ch = 0; ch < CHANNELS; ch++) begin
          filter(ch, code, y_i, y_q);
          last_y_i[code][ch] = y_i;
          last_y_q[code][ch] = y_q;
          delay_i[16 * code + ch][slot] = int'(scale_output(y_i, scale_shift));
          delay_q[16 * code + ch][slot] = int'(scale_output(y_q, scale_shift));
        end

      // recursion step and beam sums
      result.index = sample_index;
      for (int code = 0; code < 2; code++) begin
        step_code(code, ping_start && ping_code == code);
        for (int side = 0; side < 2; side++) begin
          sum_i[side] = 0;
          sum_q[side] = 0;
        end
        if (code_valid[code])
          for (int element = 0; element < CHANNELS; element++)
            if (active[code][element]) begin
              focus_element(code, element, e_i, e_q);
              sum_i[element / 8] += e_i;
              sum_q[element / 8] += e_q;
            end
        for (int side = 0; side < 2; side++)
          result.words[2 * code + side] = beam_word(sum_i[side], sum_q[side]);
      end

      sample_index++;
    endfunction

  endclass

endpackage
