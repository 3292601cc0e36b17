// ---------------------------------------------------------------------------
// focus_recursion.sv  Delay and phase recursion of every element
// ---------------------------------------------------------------------------

module focus_recursion (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] segment_cells,

  // host seed writes
  input  logic        seed_wr,
  input  logic [7:0]  seed_wr_addr,
  input  logic [31:0] seed_wr_data,

  // range cell step
  input  logic        period_start,
  input  logic [1:0]  period_ping,
  output logic        step_busy,

  // element sweep
  input  logic        sweep_start,
  output logic        element_valid,
  output logic [4:0]  element_index,
  output logic [12:0] element_delay,
  output logic [7:0]  element_phase,
  output logic [9:0]  element_weight,
  output logic        element_enable,

  // seeds bank
  output logic        seeds_cs,
  output logic        seeds_we,
  output logic [7:0]  seeds_addr,
  output logic [31:0] seeds_wdata,
  input  logic [31:0] seeds_rdata
);

  localparam logic [1:0] STEP_HOLD    = 2'd0;
  localparam logic [1:0] STEP_ADVANCE = 2'd1;
  localparam logic [1:0] STEP_SEED    = 2'd2;

  // ==========================================================================
  // Code state and step decision
  // ==========================================================================

  logic        code_valid   [2];
  logic [1:0]  code_segment [2];
  logic [15:0] code_count   [2];
  logic [1:0]  code_step    [2];
  logic [1:0]  next_step    [2];
  logic [15:0] count_next   [2];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      count_next[c] = code_count[c] + 16'd1;
      if (period_ping[c]) begin
        next_step[c] = STEP_SEED;
      end else if (code_valid[c] && code_segment[c] != 2'd3 && count_next[c] == segment_cells) begin
        next_step[c] = STEP_SEED;
      end else if (code_valid[c]) begin
        next_step[c] = STEP_ADVANCE;
      end else begin
        next_step[c] = STEP_HOLD;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        code_valid[c]   <= 1'b0;
        code_segment[c] <= 2'd0;
        code_count[c]   <= 16'd0;
        code_step[c]    <= STEP_HOLD;
      end
    end else if (period_start) begin
      for (int c = 0; c < 2; c++) begin
        code_step[c] <= next_step[c];
        if (period_ping[c]) begin
          code_valid[c]   <= 1'b1;
          code_segment[c] <= 2'd0;
          code_count[c]   <= 16'd0;
        end else if (next_step[c] == STEP_SEED) begin
          code_segment[c] <= code_segment[c] + 2'd1;
          code_count[c]   <= 16'd0;
        end else if (next_step[c] == STEP_ADVANCE) begin
          code_count[c] <= count_next[c];
        end
      end
    end
  end

  // ==========================================================================
  // Step pass
  // ==========================================================================

  // The pass turns the ring once, code 0 first. For a seeded element the
  // ring turns on the arrival of seed word 3.
  logic       step_active;
  logic       pass_code;
  logic [3:0] pass_element;
  logic [1:0] pass_step;
  logic       step_rotate;
  logic       fetch_active;
  logic [5:0] fetch_count;
  logic       fetch_issue;
  logic       fetch_ready;
  logic [1:0] fetch_ready_word;

  assign pass_step   = code_step[pass_code];
  assign step_rotate = step_active & ((pass_step != STEP_SEED) | (fetch_ready & (fetch_ready_word == 2'd3)));
  assign step_busy   = step_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_active  <= 1'b0;
      pass_code    <= 1'b0;
      pass_element <= 4'd0;
      fetch_active <= 1'b0;
      fetch_count  <= 6'd0;
    end else if (period_start) begin
      step_active  <= 1'b1;
      pass_code    <= 1'b0;
      pass_element <= 4'd0;
      fetch_active <= next_step[0] == STEP_SEED;
      fetch_count  <= 6'd0;
    end else begin
      if (fetch_issue) begin
        fetch_count <= fetch_count + 6'd1;
        if (fetch_count == 6'd63) begin
          fetch_active <= 1'b0;
        end
      end
      if (step_rotate) begin
        pass_element <= pass_element + 4'd1;
        if (pass_element == 4'd15) begin
          if (!pass_code) begin
            pass_code    <= 1'b1;
            fetch_active <= code_step[1] == STEP_SEED;
            fetch_count  <= 6'd0;
          end else begin
            step_active <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Seed reads
  // ==========================================================================

  // Host writes come only while the pipeline is idle. One that meets a seed
  // read anyway takes the bank and the read waits a cycle.
  assign fetch_issue = fetch_active & ~seed_wr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeds_cs <= 1'b0;
      seeds_we <= 1'b0;
    end else begin
      seeds_cs <= seed_wr | fetch_issue;
      seeds_we <= seed_wr;
    end
  end

  always_ff @(posedge clk) begin
    if (seed_wr) begin
      seeds_addr  <= seed_wr_addr;
      seeds_wdata <= seed_wr_data;
    end else if (fetch_issue) begin
      seeds_addr <= {code_segment[pass_code], fetch_count};
    end
  end

  // Seed data arrive three cycles after the issue.
  logic       fetch_sent;
  logic       fetch_wait;
  logic [1:0] fetch_sent_word;
  logic [1:0] fetch_wait_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_sent  <= 1'b0;
      fetch_wait  <= 1'b0;
      fetch_ready <= 1'b0;
    end else begin
      fetch_sent  <= fetch_issue;
      fetch_wait  <= fetch_sent;
      fetch_ready <= fetch_wait;
    end
  end

  always_ff @(posedge clk) begin
    fetch_sent_word  <= fetch_count[1:0];
    fetch_wait_word  <= fetch_sent_word;
    fetch_ready_word <= fetch_wait_word;
  end

  // Seed words 0 to 2
  logic [31:0] seed_word [3];

  always_ff @(posedge clk) begin
    if (fetch_ready && fetch_ready_word != 2'd3) begin
      seed_word[fetch_ready_word] <= seeds_rdata;
    end
  end

  // ==========================================================================
  // State ring
  // ==========================================================================

  // The 32 element states turn past one update point instead of being
  // selected by a 32-way read multiplexer. Element 0 is at the head whenever
  // the ring rests, because every pass is a whole turn.
  logic [31:0] ring_d      [32];
  logic [23:0] ring_d1     [32];
  logic [15:0] ring_d2     [32];
  logic [31:0] ring_p      [32];
  logic [23:0] ring_p1     [32];
  logic [15:0] ring_p2     [32];
  logic [9:0]  ring_weight [32];
  logic        ring_active [32];

  logic        sweep_active;
  logic [4:0]  sweep_count;
  logic        rotate;
  logic        ring_turn;

  assign rotate = step_rotate | sweep_active;

  // The update point's selects are registered a cycle ahead from the next
  // state of the sweep, the pass code and the code steps, so that no
  // select reaches the state adders through the sweep logic and its
  // broadcast. Each field group has its own copy, and each copy drives at
  // most 32 bits. tail_*_advance is !sweep_active && pass_step ==
  // STEP_ADVANCE, tail_*_seed is !sweep_active && pass_step == STEP_SEED,
  // in every cycle (assertions below).
  localparam int D_GROUP = 0;  // ring_d and ring_d1
  localparam int P_GROUP = 1;  // ring_p and ring_p1
  localparam int W_GROUP = 2;  // ring_d2, ring_p2, ring_weight, ring_active

  logic       sweep_active_next;
  logic       pass_code_next;
  logic [1:0] code_step_next [2];
  logic [1:0] pass_step_next;
  logic       advance_next;
  logic       seed_next;
  logic       step_active_next;
  logic       rotate_next;
  logic [1:0] tail_advance;  // one copy each for D_GROUP and P_GROUP
  logic [2:0] tail_seed;     // one copy each for D_GROUP, P_GROUP, W_GROUP

  always_comb begin
    sweep_active_next = sweep_active;
    if (sweep_start) begin
      sweep_active_next = 1'b1;
    end else if (sweep_active && sweep_count == 5'd31) begin
      sweep_active_next = 1'b0;
    end

    pass_code_next = pass_code;
    if (period_start) begin
      pass_code_next = 1'b0;
    end else if (step_rotate && pass_element == 4'd15 && !pass_code) begin
      pass_code_next = 1'b1;
    end

    for (int c = 0; c < 2; c++) begin
      code_step_next[c] = period_start ? next_step[c] : code_step[c];
    end
    pass_step_next = code_step_next[pass_code_next];
    advance_next   = !sweep_active_next && pass_step_next == STEP_ADVANCE;
    seed_next      = !sweep_active_next && pass_step_next == STEP_SEED;

    step_active_next = step_active;
    if (period_start) begin
      step_active_next = 1'b1;
    end else if (step_rotate && pass_element == 4'd15 && pass_code) begin
      step_active_next = 1'b0;
    end
    rotate_next = sweep_active_next
                | (step_active_next & ((pass_step_next != STEP_SEED) | (fetch_wait & (fetch_wait_word == 2'd3))));
  end

  // The ring's clock gates sit high in the clock tree and see the clock
  // early, so the turn enable is registered a cycle ahead and equals
  // rotate in every cycle (assertion below).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_advance <= '0;
      tail_seed    <= '0;
      ring_turn    <= 1'b0;
    end else begin
      tail_advance <= {2{advance_next}};
      tail_seed    <= {3{seed_next}};
      ring_turn    <= rotate_next;
    end
  end

  // Update point
  logic [31:0] tail_d;
  logic [23:0] tail_d1;
  logic [15:0] tail_d2;
  logic [31:0] tail_p;
  logic [23:0] tail_p1;
  logic [15:0] tail_p2;
  logic [9:0]  tail_weight;
  logic        tail_active;

  always_comb begin
    tail_d      = ring_d[0];
    tail_d1     = ring_d1[0];
    tail_d2     = ring_d2[0];
    tail_p      = ring_p[0];
    tail_p1     = ring_p1[0];
    tail_p2     = ring_p2[0];
    tail_weight = ring_weight[0];
    tail_active = ring_active[0];

    if (tail_advance[D_GROUP]) begin
      tail_d  = ring_d[0] + {{8{ring_d1[0][23]}}, ring_d1[0]};
      tail_d1 = ring_d1[0] + {{8{ring_d2[0][15]}}, ring_d2[0]};
    end
    if (tail_advance[P_GROUP]) begin
      tail_p  = ring_p[0] + {{8{ring_p1[0][23]}}, ring_p1[0]};
      tail_p1 = ring_p1[0] + {{8{ring_p2[0][15]}}, ring_p2[0]};
    end

    if (tail_seed[D_GROUP]) begin
      tail_d  = {seed_word[0][15:0], 16'd0};
      tail_d1 = {seed_word[1][15:0], 8'd0};
    end
    if (tail_seed[P_GROUP]) begin
      tail_p  = {seed_word[0][31:16], 16'd0};
      tail_p1 = {seed_word[1][31:16], 8'd0};
    end
    if (tail_seed[W_GROUP]) begin
      tail_d2     = seed_word[2][15:0];
      tail_p2     = seed_word[2][31:16];
      tail_weight = seeds_rdata[9:0];
      tail_active = seeds_rdata[16];
    end
  end

  always_ff @(posedge clk) begin
    if (ring_turn) begin
      for (int j = 0; j < 31; j++) begin
        ring_d[j]      <= ring_d[j+1];
        ring_d1[j]     <= ring_d1[j+1];
        ring_d2[j]     <= ring_d2[j+1];
        ring_p[j]      <= ring_p[j+1];
        ring_p1[j]     <= ring_p1[j+1];
        ring_p2[j]     <= ring_p2[j+1];
        ring_weight[j] <= ring_weight[j+1];
        ring_active[j] <= ring_active[j+1];
      end
      ring_d[31]      <= tail_d;
      ring_d1[31]     <= tail_d1;
      ring_d2[31]     <= tail_d2;
      ring_p[31]      <= tail_p;
      ring_p1[31]     <= tail_p1;
      ring_p2[31]     <= tail_p2;
      ring_weight[31] <= tail_weight;
      ring_active[31] <= tail_active;
    end
  end

  // ==========================================================================
  // Element sweep
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_count  <= 5'd0;
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_count  <= 5'd0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 5'd1;
      if (sweep_count == 5'd31) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign element_valid  = sweep_active;
  assign element_index  = sweep_count;
  assign element_delay  = ring_d[0][31:19];
  assign element_phase  = ring_p[0][31:24];
  assign element_weight = ring_weight[0];
  assign element_enable = ring_active[0] & code_valid[sweep_count[4]];

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) period_start |-> !step_active && !sweep_active)
    else $error("period_start while the recursion state is in use");

  assert property (@(posedge clk) sweep_start |-> !step_active && !sweep_active)
    else $error("sweep_start before the step pass has ended");

  for (genvar g = 0; g < 2; g++) begin : g_advance_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     tail_advance[g] == (!sweep_active && pass_step == STEP_ADVANCE))
      else $error("registered advance select %0d differs from the sweep and pass state", g);
  end

  assert property (@(posedge clk) disable iff (!rst_n) ring_turn == rotate)
    else $error("registered ring turn differs from the step and sweep state");

  for (genvar g = 0; g < 3; g++) begin : g_seed_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     tail_seed[g] == (!sweep_active && pass_step == STEP_SEED))
      else $error("registered seed select %0d differs from the sweep and pass state", g);
  end

endmodule
