# ---------------------------------------------------------------------------
# cts.tcl  Core clock trunk, local trees and timing repair
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# ===========================================================================
# Corners
# ===========================================================================

# The SRAMs have a typical view only, which serves both corners
set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $build_dir/7_detail.odb
read_sdc $sdc_file
source $rc_file
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $tie_cell -left $place_padding -right $place_padding

set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_llx   [um [$core xMin]]
set core_lly   [um [$core yMin]]
set core_width [um [$core dx]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[lindex [$block getRows] 0] getSpacing]]

# ===========================================================================
# Band
# ===========================================================================

set core_middle [expr {$core_lly + [um [$core dy]] / 2.0}]
set band_low    $core_lly
set band_high   [um [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box yMin]] < $core_middle} {
    set band_low [expr {max($band_low, [um [$box yMax]])}]
  } else {
    set band_high [expr {min($band_high, [um [$box yMin]])}]
  }
}
set band_y [expr {($band_low + $band_high) / 2.0}]

# ===========================================================================
# Trunk
# ===========================================================================

# Inverters, because a clkbuf_16 stage driving 1,380 um of met3 took
# 0.55 ns against 0.33 ns for clkinv_16. Every path has four stages, so the
# taps keep the polarity of the root.
set trunk_cell     sky130_fd_sc_hd__clkinv_16
set trunk_master   [$db findMaster $trunk_cell]
set trunk_width    [um [$trunk_master getWidth]]
set core_root_cell u_clock_root.u_core_test_mux.u_nand_out

# The mux and the test mux take the clock in through nand2_2 cells.
# nand2_4 keeps the function and cuts about 0.06 ns from the insertion.
foreach name {u_clock_root.u_core_mux.u_nand_a
              u_clock_root.u_core_mux.u_nand_b
              u_clock_root.u_core_test_mux.u_nand_func} {
  [$block findInst $name] swapMaster [$db findMaster sky130_fd_sc_hd__nand2_4]
}

set root_inst [$block findInst $core_root_cell]
if {$root_inst eq "NULL"} {
  error "no core clock root $core_root_cell"
}
set root_net [[$root_inst findITerm Y] getNet]
set root_box [$root_inst getBBox]

set trunk_insts {}
set trunk_nets  {}

# A cell on the row grid near (x, y), driven by input_net. Returns the new
# net that it drives.
proc add_clock_cell {master name x y input_net} {
  global block core_llx core_lly row_height site_width

  set inst [odb::dbInst_create $block $master $name]

  # Net and cell names differ, since a netlist reader refuses a cell that
  # shares its name with a net
  set net  [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    $iterm connect [expr {[$mterm getIoType] eq "INPUT" ? $input_net : $net}]
  }

  set width [um [$master getWidth]]
  set llx [expr {$core_llx + round(($x - $width / 2.0 - $core_llx) / $site_width) * $site_width}]
  set lly [expr {$core_lly + round(($y - $core_lly) / $row_height) * $row_height}]
  $inst setLocation [dbu $llx] [dbu $lly]
  $inst setPlacementStatus PLACED
  return $net
}

# Stage 1 sits at the root and drives the run south to the band centre.
# Each later stage is a pair at a branch point, one cell each way, so that
# every trunk net has one driver and one end.
set net    [add_clock_cell $trunk_master core_trunk_1_0 \
             [um [$root_box xCenter]] [um [$root_box yCenter]] $root_net]
lappend trunk_nets $net
set points [list [expr {$core_llx + $core_width / 2.0}]]
set nets   [list $net]
set span   [expr {$core_width / 4.0}]
foreach stage {2 3 4} {
  set next_points {}
  set next_nets   {}
  foreach x $points net $nets {
    foreach side {-1 1} {
      set name core_trunk_${stage}_[llength $next_nets]
      set place_x [expr {$x + $side * $trunk_width}]
      set out [add_clock_cell $trunk_master $name $place_x $band_y $net]
      lappend next_nets   $out
      lappend next_points [expr {$x + $side * $span}]
      lappend trunk_nets  $out
    }
  }
  set points $next_points
  set nets   $next_nets
  set span   [expr {$span / 2.0}]
}
set tap_nets $nets

# ===========================================================================
# Sinks to their nearest tap
# ===========================================================================

# A clock gate with a tree of registers behind it (a lane) gets its own
# stage-4 cell beside the tap cell, so that it is the first level under the
# tap. Under the local tree it would sit two levels down, and the tree
# builder would pad every other branch of that tap to match.
set segment [expr {$core_width / [llength $tap_nets]}]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "core_trunk_1_0"} {
    lappend sinks $iterm
  }
}

set gate_nets    [dict create]
set branch_sinks [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set tap  [expr {int(floor(([um [[$inst getBBox] xCenter]] - $core_llx) / $segment))}]
  set tap  [expr {min(max($tap, 0), [llength $tap_nets] - 1)}]
  set target [lindex $tap_nets $tap]

  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL" && [llength [[$gclk getNet] getITerms]] > 2} {
    if {![dict exists $gate_nets $tap]} {
      set tap_cell [[$target getFirstOutput] getInst]
      set tap_box  [$tap_cell getBBox]
      dict set gate_nets $tap [add_clock_cell $trunk_master core_gate_$tap \
        [um [$tap_box xCenter]] $band_y [[$tap_cell findITerm A] getNet]]
      lappend trunk_nets [dict get $gate_nets $tap]
    }
    set target [dict get $gate_nets $tap]
  }

  $iterm disconnect
  $iterm connect $target
  dict incr branch_sinks [$target getName]
}
set branch_nets [concat $tap_nets [dict values $gate_nets]]

foreach net $trunk_nets {
  lappend trunk_insts [[$net getFirstOutput] getInst]
}

# Regions keep other cells out, so a trunk cell that lands in one joins it
foreach inst $trunk_insts {
  set box [$inst getBBox]
  foreach region [$block getRegions] {
    set bound [lindex [$region getBoundaries] 0]
    if {[$box xCenter] >= [$bound xMin] && [$box xCenter] <= [$bound xMax]
        && [$box yCenter] >= [$bound yMin] && [$box yCenter] <= [$bound yMax]} {
      $region addInst $inst
    }
  }
}

detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# ===========================================================================
# Trunk wiring
# ===========================================================================

create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
set trunk_names [lmap net $trunk_nets {$net getName}]
foreach name $trunk_names {
  assign_ndr -ndr clock_trunk -net $name
}
# The trunk cells keep their size and place. Their nets stay free, since
# the delay cells that balance the taps are hung on the tap nets.
set_dont_touch [lmap inst $trunk_insts {$inst getName}]

# ===========================================================================
# Local trees
# ===========================================================================

set gated_nets {}
foreach net [dict values $gate_nets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend gated_nets [[[$iterm getInst] findITerm GCLK] getNet]
    }
  }
}
set gated_nets [lmap net $gated_nets {$net getName}]

# hclk and the two reference branches, which clock only the mux enables
set other_nets {}
foreach cell {u_clock_root.u_bus_test_mux.u_nand_out
              u_clock_root.u_hf_test_mux.u_nand_out
              u_clock_root.u_lf_test_mux.u_nand_out} {
  lappend other_nets [[[$block findInst $cell] findITerm Y] getNet]
}
set other_nets [lmap net $other_nets {$net getName}]

# Clusters of up to 32 sinks within 100 um gave the shortest local trees,
# 0.05 to 0.15 ns shorter than larger clusters
set tree_args {
  -buf_list   {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  -root_buf   sky130_fd_sc_hd__clkbuf_16
  -apply_ndr  none
  -sink_clustering_size         32
  -sink_clustering_max_diameter 100
}

# The lane trees are built first, so that the tap trees are built with
# their delay known
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets $gated_nets {*}$tree_args
}
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] $other_nets] {*}$tree_args

# ===========================================================================
# One latency target
# ===========================================================================

# The tree builder balances each net on its own. The branches are brought
# to the latest of them by delay cells at their roots, tried largest
# first and kept where they do not overshoot.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest arrival at the registers and macros below a branch net
proc branch_arrival {net} {
  set driver [get_pins -of_objects [get_cells [[[$net getFirstOutput] getInst] getName]] \
    -filter "direction == output"]
  set latest 0.0
  set pending [list $driver]
  while {[llength $pending] > 0} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach load [get_pins -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $load direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $load]
      if {[regexp {__(clkbuf_|clkinv_|clkdlybuf|sdlclkp_)} [get_property $cell ref_name]]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      } else {
        set arrival [get_property $load arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > $latest} {
          set latest $arrival
        }
      }
    }
  }
  return $latest
}

# Each branch takes the largest delay cells that keep it at or under the
# target
set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1
}

set before [dict create]
foreach net $branch_nets {
  dict set before [$net getName] [branch_arrival $net]
}
set latency_target [tcl::mathfunc::max {*}[dict values $before]]

set pad_insts {}
foreach net $branch_nets {
  set latest [dict get $before [$net getName]]
  foreach pad $pad_cells {
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      set load_box [[[lindex $loads 0] getInst] getBBox]
      set name [$net getName]_pad_[llength $pad_insts]
      set pad_net [odb::dbNet_create $block ${name}_out]
      $pad_net setSigType CLOCK
      set inst [odb::dbInst_create $block [$db findMaster $pad] $name]
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $pad_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $pad_net
      }
      $inst setLocation [$load_box xMin] [$load_box yMin]
      $inst setPlacementStatus PLACED

      estimate_parasitics -placement
      set trial [branch_arrival $net]
      if {$trial > $latest && $trial <= $latency_target} {
        set latest $trial
        lappend pad_insts $inst
        continue
      }

      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $pad_net
      estimate_parasitics -placement
      break
    }
  }
}

set after [dict create]
foreach net $branch_nets {
  dict set after [$net getName] [branch_arrival $net]
}
detailed_placement
if {[llength $pad_insts] > 0} {
  set_dont_touch [lmap inst $pad_insts {$inst getName}]
}

# ===========================================================================
# Timing repair
# ===========================================================================

set tree_cells 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [[$iterm getNet] getSigType] eq "CLOCK"} {
      incr tree_cells
      break
    }
  }
}
set cell_count [llength [$block getInsts]]

estimate_parasitics -placement
repair_timing -setup
set setup_cells [expr {[llength [$block getInsts]] - $cell_count}]

repair_timing -hold -hold_margin 0.1
set hold_cells [expr {[llength [$block getInsts]] - $cell_count - $setup_cells}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ===========================================================================
# Report
# ===========================================================================

set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/cts.rpt w]

report_line $report "band centre y (um)"          [format %.2f $band_y]
report_line $report "latency target (ns)"         [format %.3f $latency_target]
report_line $report "clock cells"                 $tree_cells
report_line $report "trunk cells"                 [llength $trunk_insts]
report_line $report "latency pad cells"           [llength $pad_insts]
report_line $report "cells added by setup repair" $setup_cells
report_line $report "cells added by hold repair"  $hold_cells
report_line $report "worst setup slack, both corners (ns)" [format %.3f [sta::worst_slack -max]]
report_line $report "worst hold slack, both corners (ns)"  [format %.3f [sta::worst_slack -min]]

puts $report ""
puts $report [format "%-16s %9s %9s" cell x y]
foreach inst $trunk_insts {
  set box [$inst getBBox]
  puts $report [format "%-16s %9.2f %9.2f" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
}

puts $report ""
puts $report [format "%-16s %7s %12s %12s" branch sinks "latest (ns)" "padded (ns)"]
foreach net $branch_nets {
  set name [$net getName]
  puts $report [format "%-16s %7d %12.3f %12.3f" $name [dict get $branch_sinks $name] \
    [dict get $before $name] [dict get $after $name]]
}
close $report

save_stage 8_cts
