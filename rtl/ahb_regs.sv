// ---------------------------------------------------------------------------
// ahb_regs.sv  AHB-Lite slave and bus-clock registers
// ---------------------------------------------------------------------------

module ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,
  output logic        bus_req,
  output logic        bus_write,
  output logic [11:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error,
  input  logic        core_in_reset,
  input  logic [2:0]  sticky,
  input  logic        live_lf,
  input  logic        switching,
  input  logic        select_ready,
  output logic        mode_write,
  output logic        mode_lf_wdata
);

  localparam logic [23:0] ID_BASE = 24'h554D_01;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_STATUS     = 10'h001;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h002;
  localparam logic [9:0] WORD_MODE       = 10'h003;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    MODE_HOLD,
    CORE,
    RESPOND,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic       address_phase;
  logic [9:0] word;
  logic       word_local;
  logic       word_core;
  logic       size_ok;

  assign address_phase = hsel & hready & htrans[1];
  assign word          = haddr[11:2];
  assign word_local    = (word[9:2] == 8'd0);
  assign size_ok       = (hsize == 3'b010);

  // CONTROL to MAC_CYCLES, then the TAPS and SEEDS windows
  assign word_core = ((word[9:4] == 6'd0) & (word[3:2] != 2'b00) & (word[3:2] != 2'b11))
                   | (word[9:8] == 2'b01)
                   | (word[9:8] == 2'b10);

  // ==========================================================================
  // Transfer state
  // ==========================================================================

  state_t     state;
  state_t     state_next;
  logic       write_q;
  logic [9:0] word_q;

  always_comb begin
    state_next = state;
    case (state)
      MODE_HOLD: begin
        if (select_ready) begin
          if (switching) begin
            state_next = ERROR_FIRST;
          end else if (core_in_reset) begin
            state_next = RESPOND;
          end else begin
            state_next = CORE;
          end
        end
      end
      CORE: begin
        if (bus_done) begin
          state_next = bus_error ? ERROR_FIRST : RESPOND;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      // Transfer done, so the next address phase may start
      default: begin
        if (!address_phase) begin
          state_next = IDLE;
        end else if (!size_ok) begin
          state_next = ERROR_FIRST;
        end else if (word_local) begin
          state_next = (hwrite & (word == WORD_MODE)) ? MODE_HOLD : LOCAL;
        end else if (word_core) begin
          state_next = core_in_reset ? ERROR_FIRST : CORE;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      word_q  <= '0;
    end else if (hreadyout & address_phase) begin
      write_q <= hwrite;
      word_q  <= word;
    end
  end

  assign hreadyout = (state == IDLE) | (state == LOCAL) | (state == RESPOND) | (state == ERROR_LAST);
  assign hresp     = (state == ERROR_FIRST) | (state == ERROR_LAST);

  // ==========================================================================
  // Core access
  // ==========================================================================

  // Write data is taken straight from the bus, which holds it for the whole
  // data phase.
  assign bus_req   = (state == CORE);
  assign bus_write = write_q;
  assign bus_addr  = word_q;
  assign bus_wdata = hwdata;

  logic [31:0] core_rdata;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_rdata <= '0;
    end else if ((state == CORE) & bus_done) begin
      core_rdata <= bus_rdata;
    end
  end

  // A MODE write loads the live select once the core has accepted it. A
  // core held in reset is idle, so the write is accepted without asking it.
  logic mode_accept_in_reset;
  logic mode_accept_by_core;

  assign mode_accept_in_reset = (state == MODE_HOLD) & select_ready & !switching & core_in_reset;
  assign mode_accept_by_core  = (state == CORE) & bus_done & !bus_error & (word_q == WORD_MODE);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      mode_write    <= 1'b0;
      mode_lf_wdata <= 1'b0;
    end else begin
      mode_write <= mode_accept_in_reset | mode_accept_by_core;
      if (mode_accept_in_reset | ((state == CORE) & bus_done)) begin
        mode_lf_wdata <= hwdata[0];
      end
    end
  end

  // ==========================================================================
  // Local registers
  // ==========================================================================

  logic [3:0]  irq_enable;
  logic [31:0] local_rdata;
  logic [7:0]  revision;
  logic        switching_q;
  logic        switch_finished;
  logic        status_clear;
  logic        switch_done;

  id_revision u_revision (
    .revision (revision)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= 4'b0000;
    end else if ((state == LOCAL) & write_q & (word_q == WORD_IRQ_ENABLE)) begin
      irq_enable <= hwdata[3:0];
    end
  end

  // Switch done
  // In state LOCAL the word is one of the four local words, so its two low
  // bits decode the STATUS write, as they decode the read data below.
  assign switch_finished = switching_q & !switching;
  assign status_clear    = (state == LOCAL) & write_q & (word_q[1:0] == WORD_STATUS[1:0]) & hwdata[6];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      switching_q <= 1'b0;
      switch_done <= 1'b0;
    end else begin
      switching_q <= switching;
      switch_done <= switch_finished | (switch_done & !status_clear);
    end
  end

  always_comb begin
    case (word_q[1:0])
      WORD_ID[1:0]:         local_rdata = {ID_BASE, revision};
      WORD_STATUS[1:0]:     local_rdata = {25'd0, switch_done, sticky, live_lf, switching, core_in_reset};
      WORD_IRQ_ENABLE[1:0]: local_rdata = {28'd0, irq_enable};
      default:              local_rdata = {31'd0, live_lf};
    endcase
  end

  assign hrdata = (state == LOCAL) ? local_rdata : core_rdata;

  // Interrupt
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq <= 1'b0;
    end else begin
      irq <= |(sticky & irq_enable[2:0]) | (switch_done & irq_enable[3]);
    end
  end

endmodule
