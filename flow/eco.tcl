# ---------------------------------------------------------------------------
# eco.tcl  Repair of the routed layout on its extracted parasitics
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# ===========================================================================
# Routed layout at both corners
# ===========================================================================

# The placement estimate misses two things that only the extraction shows:
# the skew between the domain roots in shift at the fast corner, and the
# slew at the end of long repeated hops. Both are repaired here, in mode
# shift, whose constraints time every register against one clock.
set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]

define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib $sram_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}
read_db $build_dir/9_fill.odb

set ::clock_tree_built 1
read_sdc $shift_sdc_file
source $rc_file
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/spef_9_fill/slow.spef
read_spef -corner fast $build_dir/spef_9_fill/fast.spef

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/eco.rpt w]

report_line $summary "worst shift hold slack before, extracted (ns)"  [format %.3f [sta::worst_slack -min]]
report_line $summary "slew violations before, extracted"              [sta::max_slew_violation_count]

# ===========================================================================
# Repair
# ===========================================================================

# Cells as they stand, so that only new and resized ones move and only
# their nets are routed again
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Fill and decap go, so that the new and resized cells find room
foreach inst [$block getInsts] {
  if {[regexp {__(fill|decap)_} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
global_route -start_incremental
pad_npc_cells

# scan_en and test_mode are held by case analysis, which would keep the
# repair off their trees
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $eco_slew_margin -max_wire_length $max_wire
set_case_analysis 1 $test_ports
repair_timing -hold -hold_margin $eco_hold_margin

# The repair leaves clock nets alone, and in shift the scan clock's
# repeaters are on one. A driver whose net still breaks the slew limit is
# swapped for its drive-4 twin, or its strongest one below that.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set upsized 0
foreach line [split $violators "\n"] {
  if {![regexp {^\s*(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $master -> base size]
      || $size >= 4 || [$inst getMaster] eq "NULL"} {
    continue
  }
  foreach stronger {4 3 2} {
    if {$stronger > $size && [[ord::get_db] findMaster ${base}_$stronger] ne "NULL"} {
      replace_cell [$inst getName] ${base}_$stronger
      incr upsized
      break
    }
  }
}
report_line $summary "drivers upsized for slew" $upsized

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend touched $inst
  }
}
report_line $summary "cells added or resized" [llength $touched]

detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ===========================================================================
# Routing of the touched nets
# ===========================================================================

set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
report_line $summary "nets routed again" [dict size $nets]

global_route -end_incremental

set drc_file $report_dir/eco_drc.rpt
detailed_route \
  -output_drc           $drc_file \
  -bottom_routing_layer met1 \
  -top_routing_layer    met4 \
  -verbose              1
set router_violations [count_violations $drc_file]
set antennas [check_antennas -report_file $report_dir/antenna_eco.rpt]
report_line $summary "router violations"           $router_violations
report_line $summary "antenna violations, routed"  $antennas

# ===========================================================================
# Fill
# ===========================================================================

insert_fill
set final_drc_file $report_dir/eco_final_drc.rpt
drt::check_drc -output_file $final_drc_file
report_line $summary "design rule violations, after fill" [count_violations $final_drc_file]

estimate_parasitics -placement
report_line $summary "worst shift hold slack after, estimated (ns)" [format %.3f [sta::worst_slack -min]]
close $summary

write_db  $build_dir/final.odb
write_def $build_dir/final.def
