# ---------------------------------------------------------------------------
# settings.tcl  Implementation settings by stage of the flow
# ---------------------------------------------------------------------------

# ===========================================================================
# Design and kit
# ===========================================================================

set design        umpqua_rlp
set build_dir     build/flow
if {[info exists ::env(FLOW_DIR)]} {
  set build_dir $::env(FLOW_DIR)
}
set sdc_file      constraints/umpqua_rlp.sdc
if {[info exists ::env(SDC_FILE)]} {
  set sdc_file $::env(SDC_FILE)
}

# Mode shift, for its own hold repair after the tree
set shift_sdc_file    constraints/shift.sdc
set shift_hold_margin 0.15

# Routed layout repair on its extracted parasitics. Paths between domain
# roots in shift read 0.24 ns less hold slack at the fast corner once
# extracted than the placement estimate gave (run C10).
set eco_hold_margin   0.05
set eco_setup_margin  0.05
set eco_slew_margin   20

# Register slew of a clock leaf at the slow corner above which the repair
# splits the leaf. A leaf of 40 registers that read 0.240 ns here read
# 0.154 ns at the typical corner, over the 0.15 ns clock slew limit (run
# C18).
set eco_clock_slew    0.22

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set rc_file       $platform_dir/setRC.tcl
set slow_lib      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site          unithd

# SRAM views are run-time copies made by macro_views.tcl
set sram_source   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters  {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set view_dir      $build_dir/views
set sram_libs     {}
set sram_lefs     {}
foreach master $sram_masters {
  lappend sram_libs $view_dir/${master}_TT_1p8V_25C.lib
  lappend sram_lefs $view_dir/$master.lef
}
set sram_pin_antenna_area 0.06

# The timing-model writer of the layout tool times OR-AND-invert cells too
# fast while scan_en is held at 1 (o21ai and o21bai seen), so the shift
# models asked up to 0.15 ns more hold than the block needs on the AHB
# inputs. The whole family is left out.
set layout_dont_use {
  sky130_fd_sc_hd__probe_p_8
  sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__o*ai_*
}

# ===========================================================================
# Synthesis
# ===========================================================================

# Flops with an enable pin are barred so that every register has a plain
# scan twin (sedfxtp costs about 0.4 ns at the slow corner).
set synth_dont_use [concat $layout_dont_use {
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
}]
set synth_threads 8

# Inferred clock gates
set clock_gate_cell     sky130_fd_sc_hd__sdlclkp_4
set clock_gate_min_bits 8

# ===========================================================================
# Floorplan
# ===========================================================================

set core_utilization  0.45
set core_aspect       5.0
set band_min          200.0

# Core of release 1.0 (um), which the 45% utilization gave. Later releases
# keep it, since chip integration has placed the block.
set core_frozen       {5519.54 1104.32}

# At least 12 um on every side, on the met4 pitch in x and the row grid in y
set die_margin_x      12.88
set die_margin_y      13.60

set tap_cell          sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance      14.0

set track_layers {
  li1   0.23 0.46 0.17 0.34
  met1  0.17 0.34 0.17 0.34
  met2  0.23 0.46 0.23 0.46
  met3  0.34 0.68 0.34 0.68
  met4  0.46 0.92 0.46 0.92
  met5  1.70 3.40 1.70 3.40
}

# ===========================================================================
# Macro placement
# ===========================================================================

# Each row west to east, in two halves around its middle channel. The north
# row is R0 and the south row MX, so that port 0 (bottom edge in the LEF)
# faces the logic band in both rows.
set macro_rows {
  north R0 {history0 history1 taps0} {taps1 history2 history3}
  south MX {seeds delay_even}        {delay_odd}
}
set macro_roles {
  history0   {g_history[0].u_history.u_macro}
  history1   {g_history[1].u_history.u_macro}
  history2   {g_history[2].u_history.u_macro}
  history3   {g_history[3].u_history.u_macro}
  taps0      {u_taps0.u_macro}
  taps1      {u_taps1.u_macro}
  delay_even {u_delay_even.u_macro}
  delay_odd  {u_delay_odd.u_macro}
  seeds      {u_seeds.u_macro}
}
set channel_min       60.0
set macro_halo        4.0

# Port 1 of every macro is tied off, with pins on all four edges. Each
# group of pins gets a tie cell placed by script beside it. The groups on
# the outer edge are reached from the channel at the macro's corner, along
# the die margin. Rows between the macros and the core edge would need
# seven rows (pieces with less than 14 um free are dropped when rows are
# cut), which narrowed the band until global routing overflowed.
set macro_edge_rows   0
set port1_tie_reach   150.0

# Spare cells for metal-only fixes, in fixed clusters of two rows placed
# with the grid, so that every row lies within spare_reach of a cluster.
# Planning keeps spare_margin in hand for rows between the sample points.
# The boxes of spare_keepout are the band centre and the lane 1 band, where
# global routing of release 1.0 overflowed (run C15), and the clock root.
set spare_reach       300.0
set spare_margin      20.0
set spare_keepout {
  {2450.0 400.0 2850.0 720.0}
  {1480.0 540.0 1600.0 710.0}
  {2720.0 1010.0 2830.0 1118.0}
}
set spare_pin_clearance 60.0

# Cells of one cluster, lower row then upper row, as name and master. The
# flops and the clock gate are tied to LO, the gates to HI.
set spare_rows {
  {
    sdfrtp      sky130_fd_sc_hd__sdfrtp_1
    sdfxtp      sky130_fd_sc_hd__sdfxtp_1
    tie         sky130_fd_sc_hd__conb_1
    a22o        sky130_fd_sc_hd__a22o_1
    xor2        sky130_fd_sc_hd__xor2_1
  }
  {
    clock_gate  sky130_fd_sc_hd__sdlclkp_1
    mux2        sky130_fd_sc_hd__mux2_1
    nand2_0     sky130_fd_sc_hd__nand2_1
    nand2_1     sky130_fd_sc_hd__nand2_1
    nor2_0      sky130_fd_sc_hd__nor2_1
    nor2_1      sky130_fd_sc_hd__nor2_1
    a21oi       sky130_fd_sc_hd__a21oi_1
    o21ai       sky130_fd_sc_hd__o21ai_1
    inv_2       sky130_fd_sc_hd__inv_2
    inv_4       sky130_fd_sc_hd__inv_4
    buf_2       sky130_fd_sc_hd__buf_2
    buf_4       sky130_fd_sc_hd__buf_4
  }
}
set spare_low_masters {sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdlclkp_1}

# Revision field of ID: one tie cell per bit, kept as synthesized
set revision_ties {u_ahb_regs.u_revision.g_bit*.u_tie}

# Read data registers of the SRAM wrappers (wrapper path, then this name)
set capture_register  rdata
set capture_distance  150.0

# ===========================================================================
# Pins
# ===========================================================================

# Edge and port patterns. North and south groups sit in the channel at the
# middle of their macro row.
set pin_groups {
  top    {s_axis_* ref_hf ref_lf rst_n}
  bottom {beam_*}
  left   {hclk hresetn ahb_*}
  right  {scan_clk scan_en test_mode scan_in* scan_out*}
}
# Pins held within reach of the band centre on their edge
set band_pins {
  left  {hclk hresetn}
  right {scan_clk}
}
set band_pin_reach    20.0
set pin_hor_layer     met3
set pin_ver_layer     met2
set pin_edge_clear    20.0

# ===========================================================================
# Power grid
# ===========================================================================

set power_net         VDD
set ground_net        VSS
set rail_width        0.48
set met4_strap        {width 1.60 pitch 54.40 offset 27.20}
set met5_strap        {width 1.60 pitch 54.40 offset 27.20}

# ===========================================================================
# Scan
# ===========================================================================

set scan_enable_port  scan_en
set test_mode_port    test_mode

# Reset synchronizers whose output the reset pin drives directly in test
# mode, and the mux that does it
set reset_synchronizers {u_clock_root.u_core_reset u_clock_root.u_select_reset u_cdc.u_bus_reset_sync}
set reset_bypass_cell   sky130_fd_sc_hd__mux2_2

# ===========================================================================
# Placement
# ===========================================================================

# Repairs keep part of each slew and capacitance limit in hand, and no
# wire runs further than max_wire unbuffered, because the extracted layout
# read slews up to 18% above the placement estimate, and 0.88 ns at the
# end of a 1.5 mm hop that the estimate had passed (runs C9 and C10)
set slew_margin       25
set cap_margin        20
set max_wire          700

set signal_layers     met1-met4
set clock_layers      met3-met4
set place_density     0.60
set place_padding     1
set tie_cell          sky130_fd_sc_hd__conb_1

# Nitride poly cut of these cells comes within 0.27 um of a neighbour's
# when they abut (npc.2): conb_1 on either side, and2_0 on its left, which
# is its right once the legalizer flips it. The legalizer keeps a free site
# on both sides, which the fill stage fills with fill_1.
set npc_padding {
  sky130_fd_sc_hd__conb_1  {left 1 right 1}
  sky130_fd_sc_hd__and2_0  {left 1 right 1}
}

# Core clock root: the glitch-free mux, its synchronizers and the test muxes
# of the core and both reference branches, in the middle of the north row
set clock_root_cells {
  u_clock_root.u_hf_test_mux.*
  u_clock_root.u_lf_test_mux.*
  u_clock_root.u_hf_sync.*
  u_clock_root.u_lf_sync.*
  u_clock_root.u_core_mux.*
  u_clock_root.u_core_test_mux.*
}
# It sits 60 um below the reference pins, so that their buffers drive short
# nets, and the first trunk stage takes the run down to the band
set clock_root_depth  60.0
set clock_root_size   30.0

# hclk root: the bus test mux, held beside the hclk pin at the west end so
# that the hclk tree starts where the bus logic is. The live select joins
# it, since MODE reads it onto ahb_hrdata within the AHB output budget.
set bus_root_cells    {u_clock_root.u_bus_test_mux.* u_clock_root.live_lf*}
set bus_root_port     hclk

# Clock buffers of the reference inputs, placed below their pins. The
# wire from the pin sets the slew at the buffer and with it how much later
# the buffer passes a falling edge than a rising one, which the mux NANDs
# take back (cts.tcl). At 30 um the rise and fall delays from the pin to
# the root differ by 1 to 2 ps at ss and ff.
set reference_buffer       sky130_fd_sc_hd__clkbuf_8
set reference_buffer_inset 30.0

# Core-side reset synchronizer of hresetn, held beside its pin
set bus_reset_cells   {u_cdc.u_bus_reset_sync.*}
set bus_reset_port    hresetn
set bus_reset_inset   10.0
set bus_reset_size    20.0

# MAC lanes, each with the history bank that it reads. A lane's box is
# centered under its bank, lane_clearance below the bank halo so that the
# capture rows stay free, and lane_height high. Its width gives the lane's
# own cells lane_fill of the box, and the rest takes its repair buffers.
set lane_banks {
  {g_lane[0].u_lane}  {g_history[0].u_history.u_macro}
  {g_lane[1].u_lane}  {g_history[1].u_history.u_macro}
  {g_lane[2].u_lane}  {g_history[2].u_history.u_macro}
  {g_lane[3].u_lane}  {g_history[3].u_history.u_macro}
}
set lane_clearance    10.0
set lane_height       160.0
set lane_fill         0.60

# ===========================================================================
# Extraction
# ===========================================================================

set extract_rules [dict create \
  slow    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
  fast    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# Resistance of one cut (ohm), which the technology LEF leaves at zero
set cut_resistance {
  mcon  9.3
  via   4.5
  via2  3.41
  via3  3.41
  via4  0.38
}

# ===========================================================================
# Timing
# ===========================================================================

# Clocks that belong to each mode of the merged constraints
set timing_modes {
  hf {ref_hf core_hf}
  lf {ref_lf core_lf}
}
set timing_path_count 10
