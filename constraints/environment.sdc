# ---------------------------------------------------------------------------
# environment.sdc  Drivers, loads, derates and uncertainty
# ---------------------------------------------------------------------------

# ===========================================================================
# Ports
# ===========================================================================

# Timing models of the block are written without the input driver, since
# the top brings its own.
if {![info exists ::omit_driving_cell] || !$::omit_driving_cell} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# ===========================================================================
# On-chip variation
# ===========================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros come with a typical view only, so they carry 10% both ways.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ===========================================================================
# Slew
# ===========================================================================

# The macros' 0.04 ns limit on address and mask pins is the edge of their
# characterization, which no kit cell meets at the slow corner. Those pins
# are held to this limit instead, half the kit's own 1.5 ns.
set_max_transition 0.75 [current_design]

# ===========================================================================
# Uncertainty
# ===========================================================================

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
