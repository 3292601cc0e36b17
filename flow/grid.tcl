# ---------------------------------------------------------------------------
# grid.tcl  Tap cells and power grid
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage 3_pins

# ===========================================================================
# Taps
# ===========================================================================

tapcell \
  -tapcell_master $tap_cell \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ===========================================================================
# SRAM port 1 ties
# ===========================================================================

# Port 1 of every SRAM is tied off. Its pins lie on all four edges, so
# each pin gets a tie cell of its own in the rows beside it. The ties stay
# fixed, with a free site on each side (nitride poly cut spacing), which a
# placement blockage holds until the fill stage.
set db         [ord::get_db]
set block      [ord::get_db_block]
set tie_master [$db findMaster $tie_cell]
set tie_width  [$tie_master getWidth]
set tie_height [$tie_master getHeight]
set site       [[lindex [$block getRows] 0] getSite]
set site_step  [$site getWidth]
set halo       [dbu $macro_halo]
set reach      [dbu $port1_tie_reach]

set row_spans [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set occupied [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } else {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# A tie at (x, y) with a free site on each side
proc tie_fits {x y} {
  global row_spans occupied macro_boxes tie_width tie_height site_step
  set low  [expr {$x - $site_step}]
  set high [expr {$x + $tie_width + $site_step}]
  if {![dict exists $row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $y] {
    lassign $span span_low span_high
    if {$low >= $span_low && $high <= $span_high} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span used_low used_high
      if {$low < $used_high && $high > $used_low} {
        return 0
      }
    }
  }
  foreach box $macro_boxes {
    lassign $box box_llx box_lly box_urx box_ury
    if {$x < $box_urx && $x + $tie_width > $box_llx && $y < $box_ury && $y + $tie_height > $box_lly} {
      return 0
    }
  }
  return 1
}

# The free place nearest to (x, y), within reach
proc tie_place {x y} {
  global row_spans reach site_step tie_width
  set best ""
  set best_distance ""
  set origin [[[ord::get_db_block] getCoreArea] xMin]
  foreach row_y [dict keys $row_spans] {
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach} {
      continue
    }
    set start [expr {$origin + round(($x - $tie_width / 2 - $origin) / double($site_step)) * $site_step}]
    for {set step 0} {$step * $site_step <= $reach - $dy} {incr step} {
      foreach candidate [list [expr {$start - $step * $site_step}] [expr {$start + $step * $site_step}]] {
        if {[tie_fits $candidate $row_y]} {
          set distance [expr {$dy + abs($candidate + $tie_width / 2 - $x)}]
          if {$best eq "" || $distance < $best_distance} {
            set best [list $candidate $row_y]
            set best_distance $distance
          }
        }
      }
      if {$best ne ""} {
        break
      }
    }
  }
  return $best
}

set old_nets [dict create]
set tie_count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set macro_box [$macro getBBox]

  # Pins by value and edge
  set groups [dict create]
  foreach iterm [$macro getITerms] {
    if {![regexp {^(clk1|csb1|addr1\[\d+\])$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set value ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_cell} {
        set value [[$other getMTerm] getName]
      }
    }
    if {$value eq ""} {
      error "[plain_name $macro]/[[$iterm getMTerm] getName] is not tied"
    }
    dict set old_nets [$net getName] $net

    set pin [$iterm getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    set edges [list \
      west  [expr {$x - [$macro_box xMin]}] east  [expr {[$macro_box xMax] - $x}] \
      south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $edges] 0]
    set along [expr {$edge in {north south} ? $x : $y}]
    dict lappend groups "$value $edge" [list $along $x $y $iterm]
  }

  foreach key [lsort [dict keys $groups]] {
    lassign $key value edge
    set pins [lsort -integer -index 0 [dict get $groups $key]]
    # Each pin has a tie of its own. Two adjacent pins of one net, 0.3 um
    # apart and off the met4 tracks, were left open by the router.
    set clusters [lmap entry $pins {list $entry}]

    foreach cluster $clusters {
      set sum_x 0
      set sum_y 0
      foreach entry $cluster {
        set sum_x [expr {$sum_x + [lindex $entry 1]}]
        set sum_y [expr {$sum_y + [lindex $entry 2]}]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      # Two rows clear of the halo and 15 um aside, to keep the pins'
      # access free. A pin on the outer edge is reached from the channel.
      set aside [dbu 15.0]
      set core  [$block getCoreArea]
      switch $edge {
        north { set y [expr {[$macro_box yMax] + $halo + 2 * $tie_height}]
                if {$y < [$core yMax]} { set x [expr {$x - $aside}] } }
        south { set y [expr {[$macro_box yMin] - $halo - 3 * $tie_height}]
                if {$y > [$core yMin]} { set x [expr {$x - $aside}] } }
        east  { set x [expr {[$macro_box xMax] + $halo + 2 * $tie_width}] }
        west  { set x [expr {[$macro_box xMin] - $halo - 3 * $tie_width}] }
      }
      set place [tie_place $x $y]
      if {$place eq ""} {
        error "no place for the $value tie of [plain_name $macro] on its $edge edge"
      }
      lassign $place tie_x tie_y

      set name port1_tie_[incr tie_count]
      set tie [odb::dbInst_create $block $tie_master $name]
      $tie setOrient [dict get $row_orient $tie_y]
      $tie setLocation $tie_x $tie_y
      $tie setPlacementStatus FIRM
      dict lappend occupied $tie_y [list [expr {$tie_x - $site_step}] [expr {$tie_x + $tie_width + $site_step}]]
      foreach side {-1 1} {
        set free_x [expr {$side < 0 ? $tie_x - $site_step : $tie_x + $tie_width}]
        odb::dbBlockage_create $block $free_x $tie_y [expr {$free_x + $site_step}] [expr {$tie_y + $tie_height}]
      }

      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $value] connect $net
      foreach entry $cluster {
        set iterm [lindex $entry 3]
        $iterm disconnect
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
  }
}

# Synthesis ties left without a load
set removed 0
dict for {name net} $old_nets {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "Port 1 ties: $tie_count placed, $removed synthesis ties removed"

# ===========================================================================
# Spare cells
# ===========================================================================

source flow/spares.tcl

# ===========================================================================
# Supply nets
# ===========================================================================

add_global_connection -net $power_net  -pin_pattern {^VPWR$}  -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$}  -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ===========================================================================
# Core grid
# ===========================================================================

# met5 straps run across the whole core, SRAMs included, and are the
# block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER

add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins

add_pdn_stripe -grid core -layer met4 \
  -width  [dict get $met4_strap width] \
  -pitch  [dict get $met4_strap pitch] \
  -offset [dict get $met4_strap offset]

add_pdn_stripe -grid core -layer met5 \
  -width  [dict get $met5_strap width] \
  -pitch  [dict get $met5_strap pitch] \
  -offset [dict get $met5_strap offset]

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ===========================================================================
# SRAM rings
# ===========================================================================

# The met5 straps drop onto the vertical met4 bars of each SRAM ring
define_pdn_grid -macro -name sram -cells $sram_masters -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ===========================================================================
# Checks
# ===========================================================================

check_power_grid -net $power_net
check_power_grid -net $ground_net

set block [ord::get_db_block]
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} {
    incr taps
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/grid.rpt w]
report_line $report "tap cells"       $taps
report_line $report "tap area (um2)"  [format %.0f $tap_area]
report_line $report "port 1 ties"     $tie_count
report_line $report "spare clusters"  $cluster_index
report_line $report "spare cells"     $spare_count
report_line $report "spare area (um2)" [format %.0f $spare_area]
close $report

save_stage 4_grid
