// ---------------------------------------------------------------------------
// cdc.sv  Register handshake and status between hclk and core
// ---------------------------------------------------------------------------

module cdc (
  input  logic        bus_clk,
  input  logic        hresetn,
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [11:2] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_done,
  output logic [31:0] bus_rdata,
  output logic        bus_error,
  output logic        core_in_reset,
  output logic [2:0]  sticky_bus,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,
  input  logic [2:0]  sticky_core
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic bus_reset_core_n;
  logic core_side_rst_n;

  reset_sync u_bus_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (hresetn),
    .rst_n_out (bus_reset_core_n)
  );

  assign core_side_rst_n = core_rst_n & bus_reset_core_n;

  // A core reset sets core_down, which stays set until the bus side has seen
  // it, dropped any outstanding request and answered with down_ack. The core
  // takes no request until down_ack has returned to zero, so it never acts
  // on a request that the bus side may have ended with ERROR.
  logic core_down;
  logic down_ack;
  logic down_ack_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_down <= 1'b1;
    end else if (down_ack_seen) begin
      core_down <= 1'b0;
    end
  end

  // No bus reset here, so that a bus reset alone never shows the core in
  // reset to the first transfer after it.
  sync_2ff u_core_down_sync (
    .clk   (bus_clk),
    .rst_n (1'b1),
    .d     (core_down),
    .q     (core_in_reset)
  );

  always_ff @(posedge bus_clk or negedge hresetn) begin
    if (!hresetn) begin
      down_ack <= 1'b0;
    end else begin
      down_ack <= core_in_reset;
    end
  end

  sync_2ff u_down_ack_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (down_ack),
    .q     (down_ack_seen)
  );

  // ==========================================================================
  // Bus side
  // ==========================================================================

  logic        request;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        bus_write_q;
  logic [11:2] bus_addr_q;
  logic [31:0] bus_wdata_q;
  logic        start;
  logic        result_error;
  logic [31:0] result_rdata;

  sync_2ff u_acknowledge_sync (
    .clk   (bus_clk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // A new request waits until the previous acknowledge has returned to zero.
  assign start     = bus_req & !request & !acknowledge_seen & !core_in_reset;
  assign bus_done  = bus_req & ((request & acknowledge_seen) | core_in_reset);
  assign bus_error = core_in_reset | result_error;
  assign bus_rdata = result_rdata;

  always_ff @(posedge bus_clk or negedge hresetn) begin
    if (!hresetn) begin
      request <= 1'b0;
    end else if (bus_done) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (start) begin
      bus_write_q <= bus_write;
      bus_addr_q  <= bus_addr;
      bus_wdata_q <= bus_wdata;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_seen;
  logic taken;
  logic take;

  sync_2ff u_request_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take = request_seen & !taken & !core_down & !down_ack_seen;

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      taken       <= 1'b0;
      reg_req     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_req <= take;
      if (!request_seen) begin
        taken       <= 1'b0;
        acknowledge <= 1'b0;
      end else begin
        if (take) begin
          taken <= 1'b1;
        end
        if (reg_ack) begin
          acknowledge <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      reg_write <= bus_write_q;
      reg_addr  <= bus_addr_q;
      reg_wdata <= bus_wdata_q;
    end
  end

  // The result stays unchanged while the acknowledge is high, so the bus
  // side reads it directly once the acknowledge is synchronized.
  always_ff @(posedge core_clk) begin
    if (reg_ack) begin
      result_rdata <= reg_rdata;
      result_error <= reg_error;
    end
  end

  // ==========================================================================
  // Sticky status
  // ==========================================================================

  sync_2ff #(.WIDTH(3)) u_sticky_sync (
    .clk   (bus_clk),
    .rst_n (hresetn),
    .d     (sticky_core),
    .q     (sticky_bus)
  );

endmodule
