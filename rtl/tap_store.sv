// ---------------------------------------------------------------------------
// tap_store.sv  Tap banks, swap rule and tap word registers
// ---------------------------------------------------------------------------

module tap_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        idle,

  // host side
  input  logic        tap_wr,
  input  logic [7:0]  tap_wr_addr,
  input  logic [19:0] tap_wr_data,
  input  logic        swap_req,
  input  logic        swap_code,
  output logic        swap_pending,
  output logic        active_bank,

  // sequencer side
  input  logic        period_start,
  input  logic [1:0]  period_ping,
  input  logic        tap_rd,
  input  logic [7:0]  tap_rd_addr,

  // banks
  output logic        taps0_cs,
  output logic        taps0_we,
  output logic [7:0]  taps0_addr,
  output logic [31:0] taps0_wdata,
  input  logic [31:0] taps0_rdata,
  output logic        taps1_cs,
  output logic        taps1_we,
  output logic [7:0]  taps1_addr,
  output logic [31:0] taps1_wdata,
  input  logic [31:0] taps1_rdata,

  // lanes, one copy for each half of the strip
  (* keep *)
  output logic [19:0] tap_word_west,
  (* keep *)
  output logic [19:0] tap_word_east
);

  // ==========================================================================
  // Swap rule
  // ==========================================================================

  logic pending_code;
  logic ping_now;
  logic ping_pending;

  assign ping_now     = period_start & period_ping[swap_code];
  assign ping_pending = period_start & period_ping[pending_code];

  // A request that meets the start of a period carrying its ping takes
  // effect at once, because no tap of that period has been read yet. One
  // that still waits when the pipeline becomes idle takes effect then, as
  // a request made while idle does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_bank  <= 1'b0;
      swap_pending <= 1'b0;
      pending_code <= 1'b0;
    end else if (swap_req) begin
      if (idle || ping_now) begin
        active_bank <= ~active_bank;
      end else begin
        swap_pending <= 1'b1;
        pending_code <= swap_code;
      end
    end else if (swap_pending && (ping_pending || idle)) begin
      active_bank  <= ~active_bank;
      swap_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================

  // lanes read the active bank, the host writes the other
  assign taps0_cs    = active_bank ? tap_wr : tap_rd;
  assign taps0_we    = active_bank & tap_wr;
  assign taps0_addr  = active_bank ? tap_wr_addr : tap_rd_addr;
  assign taps0_wdata = {12'b0, tap_wr_data};

  assign taps1_cs    = active_bank ? tap_rd : tap_wr;
  assign taps1_we    = ~active_bank & tap_wr;
  assign taps1_addr  = active_bank ? tap_rd_addr : tap_wr_addr;
  assign taps1_wdata = {12'b0, tap_wr_data};

  // ==========================================================================
  // Tap word registers
  // ==========================================================================

  // Read data is valid two cycles after the read, from the bank that was
  // active when it was issued.
  logic [1:0]  read_pending;
  logic [1:0]  read_bank;
  logic [19:0] read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
      read_bank    <= 2'b00;
    end else begin
      read_pending <= {read_pending[0], tap_rd};
      read_bank    <= {read_bank[0], active_bank};
    end
  end

  assign read_word = read_bank[1] ? taps1_rdata[19:0] : taps0_rdata[19:0];

  // The two copies hold equal values but sit on opposite sides of the
  // strip. Keep attributes on the ports stop synthesis from joining them.
  always_ff @(posedge clk) begin
    if (read_pending[1]) begin
      tap_word_west <= read_word;
      tap_word_east <= read_word;
    end
  end

endmodule
