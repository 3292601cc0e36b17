# ---------------------------------------------------------------------------
# macros.tcl  SRAM placement in two rows around the logic band
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_centre [expr {($core_llx + $core_urx) / 2.0}]
set site_width  [um [[lindex [$block getRows] 0] getSpacing]]
set row_height  [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set edge_gap    [expr {$macro_edge_rows * $row_height}]

# ===========================================================================
# Find the macros by master and instance path
# ===========================================================================

set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set path [string map {\\ ""} [$inst getName]]
  set role ""
  foreach {name pattern} $macro_roles {
    if {$path eq $pattern} {
      set role $name
    }
  }
  if {$role eq ""} {
    error "macro $path has no place in the floorplan"
  }
  if {[lsearch -exact $sram_masters [$master getName]] < 0} {
    error "macro $path is a [$master getName], not one of $sram_masters"
  }
  dict set macros $role $inst
}
foreach {name pattern} $macro_roles {
  if {![dict exists $macros $name]} {
    error "no macro found at $pattern"
  }
}

proc macro_width {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# ===========================================================================
# Channel width
# ===========================================================================

# One channel width for both rows: the fullest row spread evenly, with a
# channel at each end as well. The middle channel of each row is centred.
set channel ""
foreach {row orient west east} $macro_rows {
  set total 0.0
  foreach name [concat $west $east] {
    set total [expr {$total + [macro_width [dict get $macros $name]]}]
  }
  set count [llength [concat $west $east]]
  set spread [expr {($core_urx - $core_llx - $total) / ($count + 1)}]
  if {$channel eq "" || $spread < $channel} {
    set channel $spread
  }
}
set channel [expr {floor($channel / $site_width) * $site_width}]
if {$channel < $channel_min} {
  error [format "channel of %.2f um is under the %.1f um minimum" $channel $channel_min]
}

# ===========================================================================
# Placement
# ===========================================================================

proc snap_x {x} {
  global core_llx site_width
  return [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
}

proc place_sram {inst orient x y} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

foreach {row orient west east} $macro_rows {
  set west_edge [expr {$core_centre - $channel / 2.0}]
  foreach name [lreverse $west] {
    set inst [dict get $macros $name]
    set x [snap_x [expr {$west_edge - [macro_width $inst]}]]
    set y [expr {$row eq "north" ? $core_ury - [macro_height $inst] - $edge_gap : $core_lly + $edge_gap}]
    place_sram $inst $orient $x $y
    set west_edge [expr {$x - $channel}]
  }
  set east_edge [expr {$core_centre + $channel / 2.0}]
  foreach name $east {
    set inst [dict get $macros $name]
    set x [snap_x $east_edge]
    set y [expr {$row eq "north" ? $core_ury - [macro_height $inst] - $edge_gap : $core_lly + $edge_gap}]
    place_sram $inst $orient $x $y
    set east_edge [expr {$x + [macro_width $inst] + $channel}]
  }
}

# ===========================================================================
# Checks
# ===========================================================================

file mkdir $build_dir/reports
set report [open $build_dir/reports/macros.rpt w]
puts $report [format "%-11s %-40s %-6s %9s %9s %9s %9s %-7s" \
  role instance orient x y width height port0]

set failures 0
set placed {}
foreach {row orient west east} $macro_rows {
  foreach name [concat $west $east] {
    set inst [dict get $macros $name]
    set box  [$inst getBBox]
    set llx [um [$box xMin]]
    set lly [um [$box yMin]]
    set urx [um [$box xMax]]
    set ury [um [$box yMax]]

    if {$llx < $core_llx || $urx > $core_urx || $lly < $core_lly || $ury > $core_ury} {
      puts "ERROR: $name lies outside the core"
      incr failures
    }
    set gap [expr {$row eq "north" ? $core_ury - $ury : $lly - $core_lly}]
    if {abs($gap - $edge_gap) > 0.001} {
      puts "ERROR: $name stands [format %.2f $gap] um from the core edge, not $edge_gap um"
      incr failures
    }

    # Port 0 must face the band: the read data pins lie on the inner edge
    set pin_y 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[string match {dout0*} [[$iterm getMTerm] getName]]} {
        set pin_box [$iterm getBBox]
        set pin_y [expr {$pin_y + ([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2.0}]
        incr pins
      }
    }
    set pin_y [expr {$pin_y / $pins}]
    set inner_y [expr {$row eq "north" ? $lly : $ury}]
    set facing [expr {abs($pin_y - $inner_y) < 2.0 ? "band" : "outer"}]
    if {$facing ne "band"} {
      puts "ERROR: port 0 of $name faces away from the band"
      incr failures
    }

    lappend placed [list $llx $urx $lly $ury $name]
    puts $report [format "%-11s %-40s %-6s %9.2f %9.2f %9.2f %9.2f %-7s" \
      $name [string map {\\ ""} [$inst getName]] [$inst getOrient] $llx $lly \
      [expr {$urx - $llx}] [expr {$ury - $lly}] $facing]
  }
}

# Channels between neighbours in a row
set narrowest ""
foreach first $placed {
  foreach second $placed {
    lassign $first a_llx a_urx a_lly a_ury a_name
    lassign $second b_llx b_urx b_lly b_ury b_name
    if {$a_name eq $b_name || $b_llx < $a_urx || $b_lly >= $a_ury || $b_ury <= $a_lly} {
      continue
    }
    set gap [expr {$b_llx - $a_urx}]
    if {$narrowest eq "" || $gap < $narrowest} {
      set narrowest $gap
    }
  }
}
puts $report ""
puts $report [format "channel width (um)          %9.2f" $channel]
puts $report [format "narrowest channel (um)      %9.2f" $narrowest]
if {$narrowest ne "" && $narrowest < $channel_min} {
  puts "ERROR: a channel of $narrowest um is under $channel_min um"
  incr failures
}
close $report

if {$failures > 0} {
  error "$failures macro placement checks failed"
}

save_stage 2_macros
