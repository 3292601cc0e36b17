# ---------------------------------------------------------------------------
# umpqua_rlp.sdc  Implementation constraints, modes hf and lf merged
# ---------------------------------------------------------------------------

set constraints_dir [file dirname [info script]]
set tree_built      [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# ===========================================================================
# Reference clocks
# ===========================================================================

create_clock -name ref_hf -period 10.172 [get_ports ref_hf]
create_clock -name ref_lf -period 13.020 [get_ports ref_lf]

# ===========================================================================
# Test ports
# ===========================================================================

# Functional modes: the test muxes pass the functional clocks and every
# reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]

# No shift, so clock gates follow their enables and scan flops take D.
set_case_analysis 0 [get_ports scan_en]

# The scan clock is held low outside mode shift.
set_case_analysis 0 [get_ports scan_clk]

# The chain inputs are held by the tester outside mode shift.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The chain outputs show the last flop of each chain, which nothing reads
# outside mode shift. A zero budget keeps them timed once stitched.
set_output_delay -clock ref_hf -add_delay 0.0 [get_ports {scan_out[*]}]
set_output_delay -clock ref_lf -add_delay 0.0 [get_ports {scan_out[*]}]

# ===========================================================================
# Core clock
# ===========================================================================

if {$tree_built} {
  # A read after the tree, in the session that built it, removes the
  # grouping that stood in for the generated clocks before it.
  if {[info exists ::references_grouped]} {
    unset_clock_groups -logically_exclusive -name references_before_tree
    unset ::references_grouped
  }

  # One generated clock for each mode at the glitch-free mux output. Two
  # clocks on one pin stop the tree builder, so they are created only once
  # the tree is built. They are combinational so that their latency never
  # runs through the enable registers, and both are added so that a further
  # read replaces each by its name alone.
  create_generated_clock -name core_hf -source [get_ports ref_hf] -master_clock ref_hf \
    -combinational -add [get_pins u_clock_root.u_core_mux.u_nand_out/Y]

  # Second mode clock on the same pin.
  create_generated_clock -name core_lf -source [get_ports ref_lf] -master_clock ref_lf \
    -combinational -add [get_pins u_clock_root.u_core_mux.u_nand_out/Y]

  # Both sources toggle on the one core tree, but the mux passes only one,
  # so no path runs between the two core clocks.
  set_clock_groups -name core_modes -logically_exclusive -group core_hf -group core_lf

  # Sample and beam ports launched on one reference never meet core
  # registers of the other mode.
  set_clock_groups -name ports_hf -logically_exclusive -group ref_hf -group core_lf

  # Sample and beam ports launched on one reference never meet core
  # registers of the other mode.
  set_clock_groups -name ports_lf -logically_exclusive -group ref_lf -group core_hf

  set_propagated_clock [all_clocks]
} else {
  # Until the tree is built the references themselves clock the core, and
  # only one of them is selected at a time. This also hides the crossings
  # between the mux enables, which are bounded after the tree.
  set_clock_groups -name references_before_tree -logically_exclusive -group ref_hf -group ref_lf
  set ::references_grouped 1
}

# ===========================================================================
# Sample input and beam output
# ===========================================================================

# Both interfaces count from the reference pin, because the neighbors
# assume at most 3.8 ns of core insertion. Each port carries the budgets of
# both modes, added so that a second read after the tree replaces them.
set sample_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid}]
set beam_outputs  [get_ports {beam_data[*] beam_index[*] beam_valid}]

set_input_delay  -clock ref_hf -add_delay -min 0.0 $sample_inputs
set_input_delay  -clock ref_hf -add_delay -max 5.5 $sample_inputs
set_input_delay  -clock ref_lf -add_delay -min 0.0 $sample_inputs
set_input_delay  -clock ref_lf -add_delay -max 6.8 $sample_inputs
set_output_delay -clock ref_hf -add_delay -min 0.0 [get_ports s_axis_tready]
set_output_delay -clock ref_hf -add_delay -max 4.9 [get_ports s_axis_tready]
set_output_delay -clock ref_lf -add_delay -min 0.0 [get_ports s_axis_tready]
set_output_delay -clock ref_lf -add_delay -max 5.2 [get_ports s_axis_tready]

set_input_delay  -clock ref_hf -add_delay -min 0.0 [get_ports beam_ready]
set_input_delay  -clock ref_hf -add_delay -max 4.9 [get_ports beam_ready]
set_input_delay  -clock ref_lf -add_delay -min 0.0 [get_ports beam_ready]
set_input_delay  -clock ref_lf -add_delay -max 5.2 [get_ports beam_ready]
set_output_delay -clock ref_hf -add_delay -min 0.0 $beam_outputs
set_output_delay -clock ref_hf -add_delay -max 4.9 $beam_outputs
set_output_delay -clock ref_lf -add_delay -min 0.0 $beam_outputs
set_output_delay -clock ref_lf -add_delay -max 5.2 $beam_outputs

# ===========================================================================
# Control port
# ===========================================================================

source [file join $constraints_dir ahb.sdc]

# ===========================================================================
# Crossings
# ===========================================================================

# Before the tree the references clock the core registers themselves, so
# the hclk crossings name them instead of the generated clocks.
set core_clocks [expr {$tree_built ? {core_hf core_lf} : {ref_hf ref_lf}}]

# hclk and the core meet only in the cdc handshake, its status and reset
# synchronizers, and the live select. Held data and requests are bounded
# below one core period at the fastest grade (10.172 ns, so 10.0 ns), so
# held data settles before its request is seen.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks $core_clocks]

# hresetn reaches the core domain only at the bus reset synchronizer's
# clears. Its 11.0 ns input budget alone exceeds one core period, and no
# data is held behind a reset release, which the synchronizer resolves,
# so it keeps the bound of 12.0 ns. The port is named, so this bound
# overrides the clock-to-clock one above.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks $core_clocks]

# Acknowledge, read data, sticky bits and core reset state into hclk.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks hclk]

# Hold is not checked across the hclk and core crossing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks $core_clocks]

# Hold is not checked across the core and hclk crossing.
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks hclk]

if {$tree_built} {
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
}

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
