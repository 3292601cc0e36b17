# ---------------------------------------------------------------------------
# spares.tcl  Fixed spare cell clusters and their ties
# ---------------------------------------------------------------------------

set db         [ord::get_db]
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set site_step  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo       [dbu $macro_halo]

# ===========================================================================
# Free rows
# ===========================================================================

set spare_spans  [dict create]
set spare_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set spare_orient [$box yMin] [$row getOrient]
}

set spare_used   [dict create]
set spare_blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend spare_blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } else {
    dict lappend spare_used [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  dict lappend spare_used [$box yMin] [list [$box xMin] [$box xMax]]
}

# Pins get their buffers and the bus regions beside them
set clearance [dbu $spare_pin_clearance]
set keepout {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    lappend keepout [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
foreach box $spare_keepout {
  lappend keepout [lmap value $box {dbu $value}]
}

# ===========================================================================
# Cluster sites
# ===========================================================================

# A cluster takes two rows, as wide as its longer row plus room for taps
set cluster_width 0
foreach row_cells $spare_rows {
  set width 0
  foreach {name master_name} $row_cells {
    set width [expr {$width + [[$db findMaster $master_name] getWidth]}]
    if {$master_name eq $tie_cell} {
      set width [expr {$width + 2 * $site_step}]
    }
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_reach_width $cluster_width
set cluster_width [expr {$cluster_width + 30 * $site_step}]

set plan_rows {}
dict for {y spans} $spare_spans {
  foreach span $spans {
    lappend plan_rows [list [um $y] [um [lindex $span 0]] [um [lindex $span 1]] [um $row_height]]
  }
}
proc um_boxes {boxes} {
  return [lmap box $boxes {lmap value $box {um $value}}]
}

proc json_list {values} {
  return "\[[join $values ,]\]"
}
set plan "{"
append plan "\"reach\": $spare_reach, \"margin\": $spare_margin, "
append plan "\"sample_step\": 20.0, \"candidate_step\": 20.0, \"candidate_rows\": 4, "
append plan "\"cluster\": [json_list [list [um $cluster_width] [um [expr {2 * $row_height}]]]], "
append plan "\"reach_width\": [um $cluster_reach_width], "
append plan "\"rows\": [json_list [lmap row $plan_rows {json_list $row}]], "
append plan "\"blocked\": [json_list [lmap box [um_boxes $spare_blocked] {json_list $box}]], "
append plan "\"keepout\": [json_list [lmap box [um_boxes $keepout] {json_list $box}]]}"

set plan_file  $build_dir/reports/spare_plan.json
set sites_file $build_dir/reports/spare_sites.txt
file mkdir $build_dir/reports
set channel [open $plan_file w]
puts $channel $plan
close $channel

set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
puts [exec $python scripts/spare_sites.py --input $plan_file --output $sites_file 2>@1]

# ===========================================================================
# Clusters
# ===========================================================================

# First place at or right of x where the cell fits between taps and ties
proc spare_fit {x y width limit} {
  global spare_spans spare_used
  if {![dict exists $spare_spans $y]} {
    return ""
  }
  while {$x + $width <= $limit} {
    set inside 0
    foreach span [dict get $spare_spans $y] {
      lassign $span low high
      if {$x >= $low && $x + $width <= $high} {
        set inside 1
      }
    }
    if {!$inside} {
      return ""
    }
    set blocker ""
    if {[dict exists $spare_used $y]} {
      foreach span [dict get $spare_used $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set blocker $high
          break
        }
      }
    }
    if {$blocker eq ""} {
      return $x
    }
    set x $blocker
  }
  return ""
}

set origin [$core xMin]
set sites  {}
set channel [open $sites_file r]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line x y
  lappend sites [list [dbu $x] [dbu $y]]
}
close $channel

set low_net_pins {}
set cluster_index 0
set spare_count 0
set spare_area 0.0
set spare_map [open $build_dir/reports/spares.txt w]
foreach site $sites {
  lassign $site site_x site_y
  set site_x [expr {$origin + (($site_x - $origin + $site_step - 1) / $site_step) * $site_step}]
  set limit  [expr {$site_x + $cluster_width}]
  set prefix spare_[incr cluster_index]

  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  set low_net  [odb::dbNet_create $block ${prefix}_low]
  set high_net [odb::dbNet_create $block ${prefix}_high]
  [$tie findITerm LO] connect $low_net
  [$tie findITerm HI] connect $high_net

  set row_y $site_y
  foreach row_cells $spare_rows {
    set x $site_x
    foreach {name master_name} $row_cells {
      set master [$db findMaster $master_name]
      set padding [expr {$master_name eq $tie_cell ? $site_step : 0}]
      set width [expr {[$master getWidth] + 2 * $padding}]
      set place [spare_fit $x $row_y $width $limit]
      if {$place eq ""} {
        error "cluster $prefix: no room for $name at ([um $x], [um $row_y]) before [um $limit]"
      }
      if {$name eq "tie"} {
        set inst $tie
      } else {
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
      }
      $inst setOrient [dict get $spare_orient $row_y]
      $inst setLocation [expr {$place + $padding}] $row_y
      $inst setPlacementStatus FIRM
      dict lappend spare_used $row_y [list $place [expr {$place + $width}]]
      set x [expr {$place + $width}]

      # The tie keeps a free site on each side until fill (npc.2)
      if {$padding} {
        odb::dbBlockage_create $block $place $row_y [expr {$place + $site_step}] [expr {$row_y + $row_height}]
        odb::dbBlockage_create $block [expr {$place + $width - $site_step}] $row_y \
          [expr {$place + $width}] [expr {$row_y + $row_height}]
        continue
      }

      set net [expr {$master_name in $spare_low_masters ? $low_net : $high_net}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $inst setDoNotTouch 1
      incr spare_count
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      lassign [$inst getLocation] inst_x inst_y
      puts $spare_map [format "%s %s %d %d %s" [$inst getName] $master_name $inst_x $inst_y [$inst getOrient]]
    }
    set row_y [expr {$row_y + $row_height}]
  }
  $tie setDoNotTouch 1
  $low_net setDoNotTouch 1
  $high_net setDoNotTouch 1
  set spare_area [expr {$spare_area + [um [[$tie getMaster] getWidth]] * [um [[$tie getMaster] getHeight]]}]
  lassign [$tie getLocation] inst_x inst_y
  puts $spare_map [format "%s %s %d %d %s" [$tie getName] $tie_cell $inst_x $inst_y [$tie getOrient]]
}
close $spare_map
puts [format "Spares: %d clusters, %d cells and %d ties, %.0f um2" \
  $cluster_index $spare_count $cluster_index $spare_area]

# ===========================================================================
# Revision ties
# ===========================================================================

# Each bit's tie stays where placement puts it, with its other output free
set revision_count 0
foreach inst [$block getInsts] {
  if {[string match $revision_ties [plain_name $inst]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_count
  }
}
if {$revision_count != 8} {
  error "$revision_count revision ties, 8 expected"
}
