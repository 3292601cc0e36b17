# ---------------------------------------------------------------------------
# shift_hold.tcl  Hold repair in scan shift and test-net buffering
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# ===========================================================================
# Corners and constraints of mode shift
# ===========================================================================

# The tree stage repairs the functional modes, whose constraints hold
# scan_en at 0. In shift every root runs on scan_clk through its own test
# mux, so paths between the core, bus and reference roots see skews that
# no functional mode shows. This stage reads the shift constraints alone
# and repairs their hold.
set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $build_dir/8_cts.odb

set ::clock_tree_built 1
read_sdc $shift_sdc_file
source $rc_file
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left $place_padding -right $place_padding
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
puts "shift hold before repair: [format %.3f [sta::worst_slack -min]] ns"

repair_timing -hold -hold_margin $shift_hold_margin
set hold_cells [expr {[llength [$block getInsts]] - $cell_count}]

# ===========================================================================
# Test nets
# ===========================================================================

# scan_en and test_mode reach thousands of pins. The functional repairs
# skip them, since case analysis holds them there, so their slews are
# repaired here, where they switch.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set cell_count [llength [$block getInsts]]
repair_design
set_case_analysis 1 $test_ports
set slew_cells [expr {[llength [$block getInsts]] - $cell_count}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/shift_hold.rpt w]
report_line $report "cells added by shift hold repair"  $hold_cells
report_line $report "cells added by test-net repair"    $slew_cells
report_line $report "worst shift hold slack, both corners (ns)"  [format %.3f [sta::worst_slack -min]]
report_line $report "worst shift setup slack, both corners (ns)" [format %.3f [sta::worst_slack -max]]
close $report

save_stage 8_shift
