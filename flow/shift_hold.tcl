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

# In shift the port registers sit behind the core root or the hclk root,
# which scan_clk reaches through test muxes at opposite ends of the strip.
# The earlier root gets delay cells on its scan leg alone, until the mean
# arrivals of the two groups of port registers meet, so the functional
# trees keep their insertion.
set scan_roots {
  core u_clock_root.u_core_test_mux
  bus  u_clock_root.u_bus_test_mux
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
    if {$root ne ""} {
      dict lappend port_clock_pins $root [get_pins -of_objects $cell -filter "name == CLK"]
    }
  }
}
foreach {root prefix} $scan_roots {
  if {![dict exists $port_clock_pins $root]} {
    error "no port register found behind the $root root"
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

proc scan_gap {} {
  return [expr {[mean_arrival core] - [mean_arrival bus]}]
}

set gap [scan_gap]
set gap_before $gap
set early  [expr {$gap > 0 ? "bus" : "core"}]
set sign   [expr {$gap > 0 ? 1 : -1}]
set leg    [$block findInst "[dict get $scan_roots $early].u_nand_scan"]
set leg_pin [$leg findITerm A]
set scan_pads {}
foreach pad $scan_pad_cells {
  while {$sign * $gap > $scan_balance_tolerance} {
    set net  [$leg_pin getNet]
    set name scan_leg_pad_[llength $scan_pads]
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
    set trial [scan_gap]
    if {$sign * $trial >= -$scan_balance_tolerance} {
      set gap $trial
      lappend scan_pads $inst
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

# The pads join the test mux's region, which keeps other cells out
foreach inst $scan_pads {
  foreach region [$block getRegions] {
    foreach member [$region getRegionInsts] {
      if {$member eq $leg} {
        $region addInst $inst
      }
    }
  }
  $inst setDoNotTouch 1
}
detailed_placement
estimate_parasitics -placement
set gap [scan_gap]
puts [format "scan clock balance: %s leg, %d pads, gap %.3f ns before, %.3f ns after" \
  $early [llength $scan_pads] $gap_before $gap]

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
report_line $report "scan clock gap before balance, core minus bus (ns)" [format %.3f $gap_before]
report_line $report "scan clock gap after balance (ns)"  [format %.3f $gap]
report_line $report "scan leg pad cells ($early root)"   [llength $scan_pads]
report_line $report "cells added by shift hold repair"  $hold_cells
report_line $report "cells added by test-net repair"    $slew_cells
report_line $report "worst shift hold slack, both corners (ns)"  [format %.3f [sta::worst_slack -min]]
report_line $report "worst shift setup slack, both corners (ns)" [format %.3f [sta::worst_slack -max]]
close $report

save_stage 8_shift
