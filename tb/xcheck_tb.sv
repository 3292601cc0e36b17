// ---------------------------------------------------------------------------
// xcheck_tb.sv  Control outputs known after reset from unknown state
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  logic        ref_hf = 0;
  logic        ref_lf = 0;
  logic        hclk   = 0;
  logic        rst_n;
  logic        hresetn;
  logic [31:0] beam_data;
  logic [1:0]  beam_index;
  logic        beam_valid;
  logic        s_axis_tready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [7:0]  scan_out;
  int          errors = 0;

  umpqua_rlp dut (
    .ref_hf        (ref_hf),
    .ref_lf        (ref_lf),
    .rst_n         (rst_n),
    .s_axis_tdata  (32'h0),
    .s_axis_tuser  (6'h0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .beam_data     (beam_data),
    .beam_index    (beam_index),
    .beam_valid    (beam_valid),
    .beam_ready    (1'b1),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_clk      (1'b0),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #3.1;
    forever
      #6.1035 ref_hf = ~ref_hf;
  end

  initial begin
    #7.7;
    forever
      #6.51 ref_lf = ~ref_lf;
  end

  initial begin
    #1.3;
    forever
      #10.0 hclk = ~hclk;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check_outputs(string phase);
    if ($isunknown({s_axis_tready, beam_valid, ahb_hreadyout, ahb_hresp, ahb_irq})) begin
      errors++;
      if (errors <= 10)
        $error("%s: s_axis_tready %b beam_valid %b ahb_hreadyout %b ahb_hresp %b ahb_irq %b", phase,
               s_axis_tready, beam_valid, ahb_hreadyout, ahb_hresp, ahb_irq);
    end
  endtask

  initial begin
    rst_n   = 0;
    hresetn = 0;

    // both resets low together, as at power-on
    repeat (8)
      @(negedge hclk);
    repeat (8) begin
      @(negedge hclk);
      check_outputs("during reset");
    end

    // hresetn in step with hclk, rst_n a few cycles later
    hresetn = 1;
    repeat (3)
      @(negedge hclk);
    rst_n = 1;

    repeat (400) begin
      @(negedge ref_hf);
      check_outputs("after reset");
    end

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

endmodule
