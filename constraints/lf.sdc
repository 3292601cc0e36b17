# ---------------------------------------------------------------------------
# lf.sdc  Mode lf: core clock from ref_lf
# ---------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]

# ===========================================================================
# Reference clocks
# ===========================================================================

create_clock -name ref_hf -period 10.172 [get_ports ref_hf]
create_clock -name ref_lf -period 13.020 [get_ports ref_lf]

# ===========================================================================
# Test ports
# ===========================================================================

# Functional mode: the test muxes pass the functional clocks and every
# reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]

# No shift, so clock gates follow their enables and scan flops take D.
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low outside mode shift.
set_case_analysis 0 [get_ports scan_clk]

# The chain inputs are held by the tester outside mode shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The chain outputs show the last flop of each chain. A zero budget gives
# them a clock, and nothing reads them outside mode shift, which times them.
set_output_delay -clock ref_lf 0.0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# ===========================================================================
# Core clock
# ===========================================================================

# The live select holds the mux on ref_lf. Its other NAND leg is held
# high, which shuts ref_hf out of the core tree. The enables stay free, so
# the enable synchronizers and the gating check on the ref_lf leg are timed.
set_case_analysis 1 [get_pins u_clock_root.u_core_mux.u_nand_a/Y]

# Core clock at the glitch-free mux output. It is combinational so that its
# latency never runs through the enable registers.
create_generated_clock -name core_lf -source [get_ports ref_lf] -master_clock ref_lf \
  -combinational [get_pins u_clock_root.u_core_mux.u_nand_out/Y]

# ===========================================================================
# Sample input and beam output
# ===========================================================================

# Both interfaces count from the reference pin, because the neighbors
# assume at most 3.8 ns of core insertion.
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid}]
set beam_outputs  [get_ports {beam_data[*] beam_index[*] beam_valid}]

set_input_delay  -clock ref_lf -min 0.0 $sample_inputs
set_input_delay  -clock ref_lf -max 6.8 $sample_inputs
set_output_delay -clock ref_lf -min 0.0 [get_ports s_axis_tready]
set_output_delay -clock ref_lf -max 5.2 [get_ports s_axis_tready]

set_input_delay  -clock ref_lf -min 0.0 [get_ports beam_ready]
set_input_delay  -clock ref_lf -max 5.2 [get_ports beam_ready]
set_output_delay -clock ref_lf -min 0.0 $beam_outputs
set_output_delay -clock ref_lf -max 5.2 $beam_outputs

# ===========================================================================
# Control port
# ===========================================================================

source [file join $constraints_dir ahb.sdc]

# ===========================================================================
# Crossings
# ===========================================================================

# hclk and the core meet only in the cdc handshake, its status and reset
# synchronizers, and the live select. Held data and requests are bounded
# below one core period at the fastest grade (10.172 ns, so 10.0 ns), so
# held data settles before its request is seen.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_lf]

# hresetn reaches the core domain only at the bus reset synchronizer's
# clears. Its 11.0 ns input budget alone exceeds one core period, and no
# data is held behind a reset release, which the synchronizer resolves,
# so it keeps the bound of 12.0 ns. The port is named, so this bound
# overrides the clock-to-clock one above.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_lf]

# Acknowledge, read data, sticky bits and core reset state into hclk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_lf] -to [get_clocks hclk]

# Hold is not checked across the hclk and core crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_lf]

# Hold is not checked across the core and hclk crossing.
set_false_path -hold -from [get_clocks core_lf] -to [get_clocks hclk]

# The live select and the power-on reset reach the mux synchronizers on
# both reference branches.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks {ref_hf ref_lf}]

# The mux enables return to hclk through sync_2ff for STATUS.SWITCHING.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {ref_hf ref_lf}] -to [get_clocks hclk]

# Hold is not checked from hclk into the mux synchronizers.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks {ref_hf ref_lf}]

# Hold is not checked from the mux enables into hclk.
set_false_path -hold -from [get_clocks {ref_hf ref_lf}] -to [get_clocks hclk]

# Each mux enable feeds the other source's synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ref_hf] -to [get_clocks ref_lf]

# Each mux enable feeds the other source's synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks ref_lf] -to [get_clocks ref_hf]

# Hold is not checked between the two references.
set_false_path -hold -from [get_clocks ref_hf] -to [get_clocks ref_lf]

# Hold is not checked between the two references.
set_false_path -hold -from [get_clocks ref_lf] -to [get_clocks ref_hf]

# rst_n asserts asynchronously and is released through reset synchronizers.
# Like the hresetn release it holds no data behind it, and the synchronizers
# resolve its release, so it keeps the bound of 12.0 ns.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no launch clock, so there is no hold to check.
set_false_path -hold -from [get_ports rst_n]

# ===========================================================================
# Drivers, loads, derates and uncertainty
# ===========================================================================

source [file join $constraints_dir environment.sdc]
