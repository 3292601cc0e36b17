# ---------------------------------------------------------------------------
# pins.tcl  Port placement by interface and edge
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage 2_macros

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_urx  [um [$die xMax]]
set die_ury  [um [$die yMax]]
set core_lly [um [$core yMin]]
set core_ury [um [$core yMax]]
set centre   [expr {$die_urx / 2.0}]

# ===========================================================================
# Edge regions
# ===========================================================================

# The middle channel of a macro row: from the nearest macro west of the
# centre to the nearest one east of it
proc middle_channel {row_y} {
  global block centre
  set west 0.0
  set east [um [[$block getDieArea] xMax]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box yMin]] > $row_y || [um [$box yMax]] < $row_y} {
      continue
    }
    set llx [um [$box xMin]]
    set urx [um [$box xMax]]
    if {$urx <= $centre && $urx > $west} {
      set west $urx
    }
    if {$llx >= $centre && $llx < $east} {
      set east $llx
    }
  }
  return [list [expr {$west + $::pin_edge_clear}] [expr {$east - $::pin_edge_clear}]]
}

# Each row is probed 100 um inside the core, below the rows that the macros
# leave free along the core edge
lassign [middle_channel [expr {$core_ury - 100.0}]] north_llx north_urx
lassign [middle_channel [expr {$core_lly + 100.0}]] south_llx south_urx
set regions [dict create \
  top    [format "top:%.2f-%.2f"    $north_llx $north_urx] \
  bottom [format "bottom:%.2f-%.2f" $south_llx $south_urx] \
  left   [format "left:%.2f-%.2f"   $core_lly $core_ury] \
  right  [format "right:%.2f-%.2f"  $core_lly $core_ury]]

# The clock and bus reset pins on the side edges face the band between the
# macro rows, where their logic sits. Left to the placer, hclk once landed
# in the north-west corner, the hclk root followed it, and the scan clock
# reached the port registers 1.22 ns apart in mode shift.
set band_low  $core_lly
set band_high $core_ury
set middle    [expr {($core_lly + $core_ury) / 2.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box yMin]] < $middle} {
    set band_low [expr {max($band_low, [um [$box yMax]])}]
  } else {
    set band_high [expr {min($band_high, [um [$box yMin]])}]
  }
}
set band_centre [expr {($band_low + $band_high) / 2.0}]
foreach {edge names} $band_pins {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge \
    [expr {$band_centre - $band_pin_reach}] [expr {$band_centre + $band_pin_reach}]]
}
set band_names [concat {*}[dict values $band_pins]]

# ===========================================================================
# Ports by edge
# ===========================================================================

set edge_ports [dict create top {} bottom {} left {} right {}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set name [$bterm getName]
  if {$name in $band_names} {
    continue
  }
  set edges {}
  foreach {edge patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend edges $edge
        break
      }
    }
  }
  if {[llength $edges] != 1} {
    error "port $name matches [llength $edges] edges: $edges"
  }
  dict lappend edge_ports [lindex $edges 0] $name
}

foreach {edge names} $edge_ports {
  set_io_pin_constraint -pin_names $names -region [dict get $regions $edge]
}

place_pins \
  -hor_layers $pin_hor_layer \
  -ver_layers $pin_ver_layer \
  -corner_avoidance $pin_edge_clear \
  -min_distance 2 -min_distance_in_tracks

# ===========================================================================
# Checks
# ===========================================================================

file mkdir $build_dir/reports
set report [open $build_dir/reports/pins.rpt w]
set failures 0
foreach {edge names} $edge_ports {
  regexp {:([0-9.]+)-([0-9.]+)} [dict get $regions $edge] -> low high
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    switch $edge {
      top    { set ok [expr {abs($y - $die_ury) < 2.0 && $x >= $low && $x <= $high}] }
      bottom { set ok [expr {$y < 2.0 && $x >= $low && $x <= $high}] }
      left   { set ok [expr {$x < 2.0 && $y >= $low && $y <= $high}] }
      right  { set ok [expr {abs($x - $die_urx) < 2.0 && $y >= $low && $y <= $high}] }
    }
    if {!$ok} {
      puts [format "ERROR: port %s at (%.2f, %.2f) is not in %s" $name $x $y [dict get $regions $edge]]
      incr failures
    }
  }
  puts $report [format "%-7s %4d ports  %s" $edge [llength $names] [dict get $regions $edge]]
}
foreach {edge names} $band_pins {
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
    set on_edge [expr {$edge eq "left" ? $x < 2.0 : abs($x - $die_urx) < 2.0}]
    if {!$on_edge || abs($y - $band_centre) > $band_pin_reach} {
      puts [format "ERROR: port %s at (%.2f, %.2f) is not within %.1f um of the band centre %.2f" \
              $name $x $y $band_pin_reach $band_centre]
      incr failures
    }
    puts $report [format "%-7s %-8s y = %.2f, band centre %.2f" $edge $name $y $band_centre]
  }
}
close $report

if {$failures > 0} {
  error "$failures ports are off their edge"
}

save_stage 3_pins
