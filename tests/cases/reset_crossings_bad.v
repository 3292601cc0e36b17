// ---------------------------------------------------------------------------
// reset_crossings_bad.v  Tap bank chip select behind a core reset
// ---------------------------------------------------------------------------

module reset_crossings_case (ref_hf,
    rst_n,
    hresetn,
    scan_en,
    test_mode,
    cs_request);
 input ref_hf;
 input rst_n;
 input hresetn;
 input scan_en;
 input test_mode;
 input cs_request;

 wire tie_high;
 wire tie_low;
 wire \u_clock_root.u_core_reset.first ;
 wire \u_clock_root.u_core_reset.second ;
 wire \u_clock_root.u_core_reset.reset_n ;
 wire net1;
 wire \u_tap_store.taps0_cs ;
 wire taps0_csb;
 wire macro_clk;

 sky130_fd_sc_hd__conb_1 tie (.HI(tie_high),
    .LO(tie_low));

 // core reset synchronizer and its scan bypass
 sky130_fd_sc_hd__sdfrtp_1 \u_clock_root.u_core_reset.first$_DFF_PN0_  (.D(tie_high),
    .Q(\u_clock_root.u_core_reset.first ),
    .RESET_B(net1),
    .SCD(cs_request),
    .SCE(scan_en),
    .CLK(ref_hf));
 sky130_fd_sc_hd__sdfrtp_1 \u_clock_root.u_core_reset.second$_DFF_PN0_  (.D(\u_clock_root.u_core_reset.first ),
    .Q(\u_clock_root.u_core_reset.second ),
    .RESET_B(net1),
    .SCD(\u_clock_root.u_core_reset.first ),
    .SCE(scan_en),
    .CLK(ref_hf));
 sky130_fd_sc_hd__buf_2 input1 (.A(rst_n),
    .X(net1));
 sky130_fd_sc_hd__mux2_1 \u_clock_root.u_core_reset.test_bypass  (.A0(\u_clock_root.u_core_reset.second ),
    .A1(net1),
    .S(test_mode),
    .X(\u_clock_root.u_core_reset.reset_n ));

 // chip select register, cleared by the core reset
 sky130_fd_sc_hd__sdfrtp_1 \u_tap_store.taps0_cs$_DFF_PN0_  (.D(cs_request),
    .Q(\u_tap_store.taps0_cs ),
    .RESET_B(\u_clock_root.u_core_reset.reset_n ),
    .SCD(\u_clock_root.u_core_reset.second ),
    .SCE(scan_en),
    .CLK(ref_hf));
 sky130_fd_sc_hd__inv_1 _1_ (.A(\u_tap_store.taps0_cs ),
    .Y(taps0_csb));
 sky130_fd_sc_hd__sdlclkp_4 \u_taps0.u_clock_gate.u_cell  (.GATE(\u_tap_store.taps0_cs ),
    .SCE(scan_en),
    .CLK(ref_hf),
    .GCLK(macro_clk));

 // tap bank, read only, port 1 tied off
 sky130_sram_1kbyte_1rw1r_32x256_8 \u_taps0.u_macro  (.din0(32'h00000000),
    .addr0(8'b00000000),
    .addr1(8'b00000000),
    .csb0(taps0_csb),
    .csb1(tie_high),
    .web0(tie_high),
    .clk0(macro_clk),
    .clk1(tie_low),
    .wmask0({tie_high,
    tie_high,
    tie_high,
    tie_high}),
    .dout0(),
    .dout1());
endmodule
