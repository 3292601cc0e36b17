# ---------------------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas and fill
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# The constraints create the core clocks and propagate every clock only
# once the tree is built
set ::clock_tree_built 1
open_stage 8_shift

set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/route.rpt w]
set block [ord::get_db_block]

# Antenna diodes are legalized as they go in
pad_npc_cells

proc seconds_since {start} {
  return [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
}

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}


# ===========================================================================
# Global route
# ===========================================================================

# Tracks kept back from the global route so that met1 and met2 stay free
# for pin access. Without them the lane mouths fill to 116% of what the
# detailed router can use, and it starts from a third more violations.
set layer_adjustments {
  met1 0.45
  met2 0.35
  met3 0.10
  met4 0.10
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The congestion report is written only where edges end over their
# adjusted capacity. Those edges may still have free tracks, which the log
# tells, and the detailed router can use them.
set congestion_file $report_dir/route_congestion.rpt
file delete $congestion_file
set start [clock milliseconds]
global_route -congestion_report_file $congestion_file -verbose
report_line $summary "global route time (s)" [seconds_since $start]

set edges 0
set overflow 0
if {[file exists $congestion_file]} {
  set edges [count_violations $congestion_file]
  set channel [open $congestion_file r]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $channel
}
report_line $summary "gcells over adjusted capacity"       $edges
report_line $summary "tracks over adjusted capacity"       $overflow

# ===========================================================================
# Antennas
# ===========================================================================

set diode_cell sky130_fd_sc_hd__diode_2

set antennas_found [check_antennas -report_file $report_dir/antenna_global.rpt]

set start [clock milliseconds]
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
report_line $summary "antenna repair time (s)" [seconds_since $start]

set antennas_left [check_antennas -report_file $report_dir/antenna_repaired.rpt]
check_placement -verbose

report_line $summary "antenna violations, global route"  $antennas_found
report_line $summary "antenna violations, after repair"  $antennas_left
report_line $summary "antenna diodes"                    [count_cells $diode_cell]

# ===========================================================================
# Detailed route
# ===========================================================================

# Threads come from the command line of the stage
set drc_file $report_dir/route_drc.rpt
set start [clock milliseconds]
detailed_route \
  -output_drc           $drc_file \
  -bottom_routing_layer met1 \
  -top_routing_layer    met4 \
  -verbose              1
report_line $summary "detailed route time (s)" [seconds_since $start]

set router_violations [count_violations $drc_file]
set antennas_routed [check_antennas -report_file $report_dir/antenna_routed.rpt]
report_line $summary "router violations"                 $router_violations
report_line $summary "antenna violations, routed"        $antennas_routed
report_line $summary "antenna diodes, routed"            [count_cells $diode_cell]

set length 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set length [expr {$length + [$wire getLength]}]
    incr nets
  }
}
report_line $summary "routed signal nets"    $nets
report_line $summary "wire length (um)"      [format %.0f [um $length]]

save_stage 9_route

# ===========================================================================
# Fill
# ===========================================================================

set start [clock milliseconds]
insert_fill
report_line $summary "fill time (s)" [seconds_since $start]
report_line $summary "decap cells"   [count_cells sky130_fd_sc_hd__decap_*]
report_line $summary "fill cells"    [count_cells sky130_fd_sc_hd__fill_*]

# Fill comes after the router, so its checker runs again on the whole die
set final_drc_file $report_dir/final_drc.rpt
set start [clock milliseconds]
drt::check_drc -output_file $final_drc_file
set final_violations [count_violations $final_drc_file]
report_line $summary "design rule check time (s)"          [seconds_since $start]
report_line $summary "design rule violations, after fill"  $final_violations

write_db  $build_dir/9_fill.odb
write_def $build_dir/9_fill.def
close $summary
