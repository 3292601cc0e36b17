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

# ===========================================================================
# Ports by edge
# ===========================================================================

set edge_ports [dict create top {} bottom {} left {} right {}]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] isSpecial]} {
    continue
  }
  set name [$bterm getName]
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
close $report

if {$failures > 0} {
  error "$failures ports are off their edge"
}

save_stage 3_pins
