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
pad_npc_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]

# ===========================================================================
# Scan clock balance
# ===========================================================================

# In shift every domain root takes scan_clk through its test mux: the core
# root and the two reference branches in the middle of the north row, the
# hclk root at the west end. Port registers sit behind all four, and the
# reference branches hold only the mux synchronizers. The earlier roots
# get delay cells on their scan legs alone, until the mean arrival of the
# port registers behind each root (every register, for a reference
# branch) meets the latest, so the functional trees keep their insertion.
set scan_roots {
  core u_clock_root.u_core_test_mux
  bus  u_clock_root.u_bus_test_mux
  hf   u_clock_root.u_hf_test_mux
  lf   u_clock_root.u_lf_test_mux
}
set scan_pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkbuf_2
}
set scan_balance_tolerance 0.05

# Root of a register's clock pin, through buffers, inverters and gates
proc clock_root_of {iterm} {
  global scan_roots
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [plain_name $driver]
    foreach {root prefix} $scan_roots {
      if {[string first "$prefix." $name] == 0} {
        return $root
      }
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Port registers' clock pins by root
set port_clock_pins [dict create]
set functional_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {![regexp {^(scan_|test_mode|hclk|ref_)} [get_full_name $port]]} {
    lappend functional_ports $port
  }
}
foreach port $functional_ports {
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 1]
    set end endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 1]
    set end startpoint
  }
  foreach path $paths {
    set cell [get_cells -of_objects [get_property $path $end]]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set root [clock_root_of [$inst findITerm CLK]]
    if {$root in {core bus}} {
      dict lappend port_clock_pins $root [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
}
foreach cell [get_cells u_clock_root.u_*_sync.*] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set root [clock_root_of [$inst findITerm CLK]]
  if {$root in {hf lf}} {
    dict lappend port_clock_pins $root [get_pins -of_objects $cell -filter "name == CLK"]
  }
}
foreach {root prefix} $scan_roots {
  if {![dict exists $port_clock_pins $root]} {
    error "no register found behind the $root root"
  }
}

proc mean_arrival {root} {
  set total 0.0
  set pins [lsort -unique [dict get $::port_clock_pins $root]]
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set means_before [dict create]
foreach {root prefix} $scan_roots {
  dict set means_before $root [mean_arrival $root]
}
set target [tcl::mathfunc::max {*}[dict values $means_before]]

set scan_pads [dict create]
foreach {root prefix} $scan_roots {
  set leg     [$block findInst "$prefix.u_nand_scan"]
  set leg_pin [$leg findITerm A]
  set mean    [mean_arrival $root]
  dict set scan_pads $root {}
  foreach pad $scan_pad_cells {
    while {$target - $mean > $scan_balance_tolerance} {
      set net  [$leg_pin getNet]
      set name scan_leg_${root}_pad_[llength [dict get $scan_pads $root]]
      set inst [odb::dbInst_create $block [$db findMaster $pad] $name]
      set out  [odb::dbNet_create $block ${name}_out]
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $out
      $leg_pin disconnect
      $leg_pin connect $out
      set box [$leg getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED

      estimate_parasitics -placement
      set trial [mean_arrival $root]
      if {$trial <= $target + $scan_balance_tolerance} {
        set mean $trial
        dict lappend scan_pads $root $inst
        continue
      }
      $leg_pin disconnect
      $leg_pin connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      estimate_parasitics -placement
      break
    }
  }
}

# The pads join the test mux's region, which keeps other cells out
set pad_count 0
foreach {root prefix} $scan_roots {
  set leg [$block findInst "$prefix.u_nand_scan"]
  foreach inst [dict get $scan_pads $root] {
    foreach region [$block getRegions] {
      if {$leg in [$region getRegionInsts]} {
        $region addInst $inst
      }
    }
    $inst setDoNotTouch 1
    incr pad_count
  }
}
detailed_placement
estimate_parasitics -placement
set means_after [dict create]
foreach {root prefix} $scan_roots {
  dict set means_after $root [mean_arrival $root]
  puts [format "scan clock balance: %-4s root %.3f ns before, %.3f ns after, %d pads" $root \
    [dict get $means_before $root] [dict get $means_after $root] [llength [dict get $scan_pads $root]]]
}
set spread_after [expr {[tcl::mathfunc::max {*}[dict values $means_after]] - [tcl::mathfunc::min {*}[dict values $means_after]]}]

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
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire
set_case_analysis 1 $test_ports
set slew_cells [expr {[llength [$block getInsts]] - $cell_count}]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report_dir $build_dir/reports
file mkdir $report_dir
set report [open $report_dir/shift_hold.rpt w]
foreach {root prefix} $scan_roots {
  report_line $report "scan clock mean, $root root (ns)" [format "%.3f before, %.3f after, %d pads" \
    [dict get $means_before $root] [dict get $means_after $root] [llength [dict get $scan_pads $root]]]
}
report_line $report "scan clock spread of root means (ns)" [format %.3f $spread_after]
report_line $report "cells added by shift hold repair"  $hold_cells
report_line $report "cells added by test-net repair"    $slew_cells
report_line $report "worst shift hold slack, both corners (ns)"  [format %.3f [sta::worst_slack -min]]
report_line $report "worst shift setup slack, both corners (ns)" [format %.3f [sta::worst_slack -max]]
close $report

save_stage 8_shift
