# ---------------------------------------------------------------------------
# timing.tcl  Placed timing and area at the slow corner
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage 7_detail

# Ideal clocks until the tree is built. Derates and uncertainty come from
# the constraints.
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir

report_checks -path_delay max -group_path_count $timing_path_count -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} > $report_dir/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt

set summary [open $report_dir/summary.rpt w]

# ===========================================================================
# Area
# ===========================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cells 0
set buffers 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {__(buf|clkbuf|dlygate)} [$master getName]]} {
      incr buffers
    }
  }
}
report_line $summary "core (um)"            [format "%.2f x %.2f" [um [$core dx]] [um [$core dy]]]
report_line $summary "die (um)"             [format "%.2f x %.2f" [um [$die dx]] [um [$die dy]]]
report_line $summary "placed cells"         $cells
report_line $summary "buffers"              $buffers
report_line $summary "cell area (um2)"      [format %.0f $cell_area]
report_line $summary "tap area (um2)"       [format %.0f $tap_area]
report_line $summary "macro area (um2)"     [format %.0f $macro_area]
report_line $summary "utilization"          [format %.4f [expr {($cell_area + $tap_area + $macro_area) / $core_area}]]

# ===========================================================================
# Setup slack by mode
# ===========================================================================

foreach {mode names} $timing_modes {
  set clocks [get_clocks -quiet $names]
  if {[llength $clocks] == 0} {
    error "mode $mode: none of the clocks $names is defined"
  }
  set ends [find_timing_paths -to $clocks -path_delay max -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "mode $mode: no timed path ends at $names"
  }
  set worst [get_property [lindex $ends 0] slack]
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  set period [get_property [lindex $clocks 0] period]
  report_line $summary "$mode worst setup slack (ns)"  [format %.3f $worst]
  report_line $summary "$mode total negative (ns)"     [format %.3f $total]
  report_line $summary "$mode failing endpoints"       $failing
  report_line $summary "$mode slack / period"          [format %.4f [expr {$worst / $period}]]

  report_checks -to $clocks -path_delay max -group_path_count $timing_path_count -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} > $report_dir/paths_$mode.rpt

  puts $summary ""
  puts $summary [format "%9s  %-60s %s" slack startpoint endpoint]
  foreach end [lrange $ends 0 [expr {$timing_path_count - 1}]] {
    puts $summary [format "%9.3f  %-60s %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  puts $summary ""
}

# ===========================================================================
# SRAM read capture
# ===========================================================================

set farthest [dict create]
foreach triple [capture_flops] {
  lassign $triple macro pin flop
  set pin_box  [$pin getBBox]
  set flop_box [$flop getBBox]
  set flop_x   [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
  set flop_y   [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]
  set distance [um [expr {abs($flop_x - [$pin_box xCenter]) + abs($flop_y - [$pin_box yCenter])}]]
  set name [plain_name $macro]
  if {![dict exists $farthest $name] || $distance > [dict get $farthest $name]} {
    dict set farthest $name $distance
  }
}
set failures 0
foreach name [lsort [dict keys $farthest]] {
  set distance [dict get $farthest $name]
  report_line $summary "capture flop distance (um) $name" [format %.1f $distance]
  if {$distance > $capture_distance} {
    incr failures
  }
}
if {[dict size $farthest] == 0} {
  incr failures
}

# ===========================================================================
# MAC lanes
# ===========================================================================

puts $summary ""
puts $summary [format "%-18s %6s %9s %9s %9s %9s %9s %9s %7s" \
  lane cells "x min" "x max" "y min" "y max" "bank min" "bank max" outside]
set strays 0
foreach {lane bank} $lane_banks {
  set bank_box ""
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {$name eq $bank} {
      set bank_box [$inst getBBox]
    } elseif {[string first "$lane." $name] == 0} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {$bank_box eq "" || [llength $xs] == 0} {
    error "no cells of $lane or no bank $bank"
  }
  set beyond 0
  foreach {low high} $xs {
    if {$low < [$bank_box xMin] || $high > [$bank_box xMax]} {
      incr beyond
    }
  }
  incr strays $beyond
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  puts $summary [format "%-18s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %7d" \
    $lane [expr {[llength $xs] / 2}] [um [lindex $xs 0]] [um [lindex $xs end]] \
    [um [lindex $ys 0]] [um [lindex $ys end]] [um [$bank_box xMin]] [um [$bank_box xMax]] $beyond]
}
puts $summary ""
report_line $summary "lane cells outside their bank's span" $strays

# ===========================================================================
# Regions
# ===========================================================================

set outside 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set stray 0
  foreach inst [$region getRegionInsts] {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax]
        || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      incr stray
    }
  }
  report_line $summary "region [$region getName] cells, outside" \
    "[llength [$region getRegionInsts]], $stray"
  incr outside $stray
}

# ===========================================================================
# Global route
# ===========================================================================

# The route is never saved. Overflow is read back from the congestion
# report, which is written only where overflow remains.
set congestion_file $report_dir/congestion.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file

set edges 0
set overflow 0
if {[file exists $congestion_file]} {
  set channel [open $congestion_file r]
  foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr edges
    } elseif {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $channel
}
report_line $summary "global route overflow (gcell edges)" $edges
report_line $summary "global route overflow (tracks)"      $overflow

# Setup again with the wires of the global route
estimate_parasitics -global_routing
foreach {mode names} $timing_modes {
  set paths [find_timing_paths -to [get_clocks -quiet $names] -path_delay max -sort_by_slack]
  report_line $summary "$mode worst setup slack, global route (ns)" \
    [format %.3f [get_property [lindex $paths 0] slack]]
}
close $summary

if {$failures > 0 || $outside > 0 || $strays > 0} {
  error "SRAM capture flops, region cells or lane cells are out of place"
}
if {$edges > 0} {
  error "global route leaves $overflow tracks of overflow on $edges gcell edges"
}
