// ---------------------------------------------------------------------------
// sample_in.sv  Sample input registers and set staging
// ---------------------------------------------------------------------------

module sample_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,

  // sample input
  input  logic [31:0]      s_axis_tdata,
  input  logic [5:0]       s_axis_tuser,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,

  // events
  output logic             beat_event,
  output logic             overrun_event,
  output logic             sequence_error_event,

  // complete sets
  output logic             set_ready,
  output logic [1:0]       set_ping,
  output logic [16*24-1:0] set_data,
  input  logic             set_take,
  output logic             busy
);

  // A taken set stays on set_data for eight cycles from set_take, enough
  // for the history writes at either lane count (16 / LANES cycles). Its
  // buffer counts as held until then, because no new set may overwrite it.
  localparam int HOLD_CYCLES = 8;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        ready;
  logic        beat_valid;
  logic [3:0]  beat_channel;
  logic        beat_ping_start;
  logic        beat_ping_code;
  logic [23:0] beat_sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready      <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      ready      <= 1'b1;
      beat_valid <= s_axis_tvalid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tvalid) begin
      beat_channel    <= s_axis_tuser[3:0];
      beat_ping_start <= s_axis_tuser[4];
      beat_ping_code  <= s_axis_tuser[5];
      beat_sample     <= {s_axis_tdata[27:16], s_axis_tdata[11:0]};
    end
  end

  assign s_axis_tready = ready;
  assign beat_event    = beat_valid;

  // ==========================================================================
  // Staging
  // ==========================================================================

  // Channels 0 to 14 wait here. Channel 15 goes straight into a set buffer
  // with them.
  logic [3:0]        expected;
  logic [15*24-1:0]  stage_data;
  logic [1:0]        stage_ping;
  logic              beat_start;
  logic              beat_in_order;
  logic              beat_stray;
  logic              beat_stage;
  logic              beat_complete;

  assign beat_start    = run & beat_valid & (beat_channel == 4'd0);
  assign beat_in_order = run & beat_valid & (beat_channel != 4'd0) & (beat_channel == expected);
  assign beat_stray    = run & beat_valid & (beat_channel != 4'd0) & (beat_channel != expected);
  assign beat_stage    = beat_start | (beat_in_order & (beat_channel != 4'd15));
  assign beat_complete = beat_in_order & (beat_channel == 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= 4'd0;
    end else if (!run || beat_stray || beat_complete) begin
      expected <= 4'd0;
    end else if (beat_start || beat_in_order) begin
      expected <= beat_channel + 4'd1;
    end
  end

  for (genvar channel = 0; channel < 15; channel++) begin : g_stage
    always_ff @(posedge clk) begin
      if (beat_stage && beat_channel == 4'(channel)) begin
        stage_data[channel*24 +: 24] <= beat_sample;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_start) begin
      stage_ping <= {beat_ping_start & beat_ping_code, beat_ping_start & ~beat_ping_code};
    end
  end

  // ==========================================================================
  // Set buffers
  // ==========================================================================

  // head names the older set. When only one buffer is full it is the head.
  logic [1:0]       full;
  logic             head;
  logic             target;
  logic             overrun;
  logic             taken;
  logic [2:0]       hold_count;
  logic             release_head;
  logic [16*24-1:0] buffer_data [2];
  logic [1:0]       buffer_ping [2];

  assign target       = full[head] ? ~head : head;
  assign overrun      = beat_complete & (&full);
  assign release_head = taken & (hold_count == 3'(HOLD_CYCLES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full       <= 2'b00;
      head       <= 1'b0;
      taken      <= 1'b0;
      hold_count <= 3'd0;
    end else begin
      if (beat_complete && !overrun) begin
        full[target] <= 1'b1;
      end

      if (set_take) begin
        taken      <= 1'b1;
        hold_count <= 3'd1;
      end else if (release_head) begin
        taken      <= 1'b0;
        full[head] <= 1'b0;
        head       <= ~head;
      end else if (taken) begin
        hold_count <= hold_count + 3'd1;
      end
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic load;

    assign load = beat_complete & ~overrun & (target == 1'(buffer));

    always_ff @(posedge clk) begin
      if (load) begin
        buffer_data[buffer] <= {beat_sample, stage_data};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_ping[buffer] <= 2'b00;
      end else if (load) begin
        buffer_ping[buffer] <= stage_ping;
      end
    end
  end

  assign set_ready = full[head] & ~taken;
  assign set_data  = buffer_data[head];
  assign set_ping  = buffer_ping[head];
  assign busy      = |full;

  // ==========================================================================
  // Events
  // ==========================================================================

  // A channel-0 beat that cuts short a partial set is a sequence error too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event        <= 1'b0;
      sequence_error_event <= 1'b0;
    end else begin
      overrun_event        <= overrun;
      sequence_error_event <= beat_stray | (beat_start & (expected != 4'd0));
    end
  end

endmodule
