# ---------------------------------------------------------------------------
# handoff_session.tcl  Routed block timed in one mode and corner
# ---------------------------------------------------------------------------

source flow/settings.tcl

# ===========================================================================
# Corner
# ===========================================================================

# Cell library of each extraction corner. The SRAMs have a typical view
# only, which serves at every corner.
set corner_libraries {
  slow    sky130_fd_sc_hd__ss_100C_1v60
  typical sky130_fd_sc_hd__tt_025C_1v80
  fast    sky130_fd_sc_hd__ff_n40C_1v95
}

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {$mode ni {hf lf shift}} {
  error "unknown mode $mode"
}
if {![dict exists $corner_libraries $corner]} {
  error "unknown corner $corner"
}
set cell_library [dict get $corner_libraries $corner]
set corner_lib   [file join [file dirname $slow_lib] $cell_library.lib]
set corner_spef  $build_dir/spef/$corner.spef

# ===========================================================================
# Block
# ===========================================================================

read_liberty $corner_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $corner_spef

# Sign-off reads the constraints with the tree built, which also lets the
# shift budgets count from the mean scan_clk arrival.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
