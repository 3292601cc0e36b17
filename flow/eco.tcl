# ---------------------------------------------------------------------------
# eco.tcl  Repair of the routed layout on its extracted parasitics
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# ===========================================================================
# Routed layout in both modes at both corners
# ===========================================================================

# The placement estimate misses two things that only the extraction shows:
# the skew between the domain roots in shift at the fast corner, and the
# slew at the end of long repeated hops. Both are repaired here. The hold
# repair of mode shift sees the functional setup slack too, since the pads
# that it put on port paths in mode shift alone took up to 1.8 ns of
# functional setup at the slow corner (run C17).
open_mode_scenes 9_fill $build_dir/spef_9_fill

set block [ord::get_db_block]
set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/eco.rpt w]

report_line $summary "worst setup slack before, extracted (ns)"       [worst_scene_slack max]
report_line $summary "worst hold slack before, extracted (ns)"        [worst_scene_slack min]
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
# Nets that the repair itself adds are routed only after it, and one scan
# enable branch to a moved clock gate came out 2.6 times its length, at
# 0.79 ns of slew. A further 10% of margin covers such detours.
repair_design -slew_margin [expr {$eco_slew_margin + 10}] -max_wire_length $max_wire
set_case_analysis 1 $test_ports

# Setup is sized on the extracted wires before hold, since the hold pads
# of the strip's inputs leave their setup paths with little to spare at
# the 98.304 MHz grade
repair_timing -setup -setup_margin $eco_setup_margin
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

# A clock leaf, which drives registers alone, whose registers see more
# slew than eco_clock_slew here gets a second driver of its kind. That
# takes the half of the registers furthest from the first, and its input
# joins the leaf driver's.
set split_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
      || ![regexp {__clkbuf_(8|16)$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    if {![regexp {__s?df} [[[$iterm getInst] getMaster] getName]]} {
      set sinks {}
      break
    }
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [plain_name [$iterm getInst]]]/[[$iterm getMTerm] getName]"]
    set slew [expr {$pin eq "" ? "" : [get_property $pin slew_max_rise]}]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
    lappend sinks $iterm
  }
  if {$worst <= $eco_clock_slew || [llength $sinks] < 4} {
    continue
  }

  set inst [$driver getInst]
  set driver_x [[$inst getBBox] xCenter]
  set driver_y [[$inst getBBox] yCenter]
  set ranked [lsort -integer -index 0 [lmap iterm $sinks {
    set box [[$iterm getInst] getBBox]
    list [expr {abs([$box xCenter] - $driver_x) + abs([$box yCenter] - $driver_y)}] $iterm
  }]]
  set moved [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]

  set name  [$inst getName]_split
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set clone_net [odb::dbNet_create $block ${name}_out]
  $clone_net setSigType CLOCK
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  set sum_x 0
  set sum_y 0
  foreach iterm $moved {
    set box [[$iterm getInst] getBBox]
    incr sum_x [$box xCenter]
    incr sum_y [$box yCenter]
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $clone setPlacementStatus PLACED
  lappend split_nets $net
  puts [format "clock leaf %s: %.3f ns, %d of %d registers to %s" [$net getName] $worst \
    [llength $moved] [llength $sinks] $name]
}
report_line $summary "clock leaves split for slew" [llength $split_nets]

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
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
foreach net $split_nets {
  dict set nets [$net getName] $net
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
report_line $summary "worst setup slack after, estimated (ns)" [worst_scene_slack max]
report_line $summary "worst hold slack after, estimated (ns)"  [worst_scene_slack min]
close $summary

write_db  $build_dir/final.odb
write_def $build_dir/final.def
