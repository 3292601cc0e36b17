# ---------------------------------------------------------------------------
# shift.sdc  Mode shift: every domain on scan_clk
# ---------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ===========================================================================
# Scan clock
# ===========================================================================

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# ===========================================================================
# Test inputs
# ===========================================================================

# Every domain root, the two reference branches included, takes scan_clk,
# and every reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]

# Chains shift and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while it shifts, because with the
# synchronizers bypassed any reset pulse would clear the chains.
set_case_analysis 1 [get_ports rst_n]

# hresetn clears the bus side directly and is held released like rst_n.
set_case_analysis 1 [get_ports hresetn]

# The functional clocks stop at the test muxes in this mode, so their ports
# are held at a constant for timing.
set_case_analysis 0 [get_ports {ref_hf ref_lf hclk}]

# ===========================================================================
# Tester ports
# ===========================================================================

set tester_inputs  [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid beam_ready
                               ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*]
                               ahb_hready}]
set tester_outputs [all_outputs]

# The tester's budget counts from the mean arrival of scan_clk at the
# registers, so loads and drivers come first.
source [file join $constraints_dir environment.sdc]
source /opt/signoff/sdc.tcl
set tester_clock [at_mean_arrival scan_clk]

set_input_delay  {*}$tester_clock -min  0.0 $tester_inputs
set_input_delay  {*}$tester_clock -max 10.0 $tester_inputs
set_output_delay {*}$tester_clock -min  0.0 $tester_outputs
set_output_delay {*}$tester_clock -max 10.0 $tester_outputs
