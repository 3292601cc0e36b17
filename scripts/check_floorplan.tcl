# ---------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan, pin, layer and scan targets
# ---------------------------------------------------------------------------

source flow/settings.tcl

set floorplan_def $build_dir/1_floorplan.def
set placed_def    $build_dir/7_detail.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
  set floorplan_def $::env(FLOORPLAN_DEF)
}
if {[info exists ::env(PLACED_DEF)]} {
  set placed_def $::env(PLACED_DEF)
}

set misses 0
proc expect {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr ::misses
  }
}

# ===========================================================================
# Targets
# ===========================================================================

set target_utilization  0.45
set utilization_margin  0.02
set die_margin_min      12.0
set channel_min_target  60.0
set flush_tolerance     0.01
set edge_rows_target    0
set tie_reach_target    160.0
set spare_reach_target  300.0
set signal_layer_range  {met1 met2 met3 met4}

# Macro rows west to east, with the orientation that faces port 0 to the band
set target_rows {
  north R0 {g_history[0].u_history.u_macro g_history[1].u_history.u_macro u_taps0.u_macro
            u_taps1.u_macro g_history[2].u_history.u_macro g_history[3].u_history.u_macro}
  south MX {u_seeds.u_macro u_delay_even.u_macro u_delay_odd.u_macro}
}

# Port patterns by edge. North and south groups sit in the middle third.
set target_sides {
  north {s_axis_* ref_hf ref_lf rst_n}
  south {beam_*}
  west  {hclk hresetn ahb_*}
  east  {scan_clk scan_en test_mode scan_in* scan_out*}
}

# ===========================================================================
# Flow settings
# ===========================================================================

expect [expr {abs($core_utilization - $target_utilization) < 1e-6}] \
  "settings: core utilization $core_utilization"
expect [expr {$die_margin_x >= $die_margin_min && $die_margin_y >= $die_margin_min}] \
  "settings: die margin $die_margin_x x $die_margin_y um"
expect [expr {$channel_min >= $channel_min_target}] \
  "settings: macro channel $channel_min um"
expect [expr {$signal_layers eq "met1-met4"}] \
  "settings: signal layers $signal_layers"
foreach layer [concat [split $clock_layers -] $pin_hor_layer $pin_ver_layer] {
  expect [expr {$layer in $signal_layer_range}] "settings: $layer is a signal layer"
}
expect [expr {$macro_edge_rows == $edge_rows_target}] \
  "settings: $macro_edge_rows rows between each macro and the core edge"
expect [expr {$port1_tie_reach <= $tie_reach_target}] \
  "settings: port 1 ties within $port1_tie_reach um"
foreach {row orient names} $target_rows {
  set target_orient($row) $orient
}
foreach {row orient first_half second_half} $macro_rows {
  expect [expr {$orient eq $target_orient($row)}] "settings: $row row in $orient"
}

# ===========================================================================
# Placed design
# ===========================================================================

foreach file [list $floorplan_def $placed_def] {
  if {![file exists $file]} {
    puts "MISS  $file does not exist"
    exit 1
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $placed_def

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_llx  [um [$die xMin]]
set die_lly  [um [$die yMin]]
set die_urx  [um [$die xMax]]
set die_ury  [um [$die yMax]]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set edge_gap   [expr {$edge_rows_target * $row_height}]

puts [format "die   %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] \
  [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]

# ===========================================================================
# Die margin
# ===========================================================================

set margins [dict create \
  west  [expr {$core_llx - $die_llx}] \
  east  [expr {$die_urx - $core_urx}] \
  south [expr {$core_lly - $die_lly}] \
  north [expr {$die_ury - $core_ury}]]
dict for {side margin} $margins {
  expect [expr {$margin >= $die_margin_min}] [format "die margin %-5s %.2f um" $side $margin]
}

# ===========================================================================
# Utilization at the floorplan
# ===========================================================================

# Cells and macros of the floorplan database, with the taps of the placed
# one, over the core. The placed database keeps the floorplan's rows.
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

set component_area $tap_area
set in_components 0
set channel [open $floorplan_def r]
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
    if {$master_name eq $tap_cell} {
      continue
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      puts "MISS  floorplan component of unknown master $master_name"
      incr misses
      continue
    }
    set component_area [expr {$component_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $channel
set utilization [expr {$component_area / $core_area}]
expect [expr {abs($utilization - $target_utilization) <= $utilization_margin}] \
  [format "utilization at the floorplan %.4f" $utilization]

# ===========================================================================
# Macros
# ===========================================================================

# DEF escapes the brackets of instance names
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ ""} [$inst getName]] $inst
  }
}

set macro_boxes {}
foreach {row orient names} $target_rows {
  set previous_urx ""
  set previous_name ""
  foreach name $names {
    if {![dict exists $macros $name]} {
      expect 0 "macro $name exists"
      continue
    }
    set inst [dict get $macros $name]
    set box [$inst getBBox]
    set llx [um [$box xMin]]
    set lly [um [$box yMin]]
    set urx [um [$box xMax]]
    set ury [um [$box yMax]]
    lappend macro_boxes [list $name $llx $lly $urx $ury]

    expect [expr {[$inst getOrient] eq $orient}] "macro $name in [$inst getOrient]"
    if {$row eq "north"} {
      expect [expr {abs($core_ury - $ury - $edge_gap) <= $flush_tolerance}] \
        [format "macro %s %.2f um from the north core edge" $name [expr {$core_ury - $ury}]]
    } else {
      expect [expr {abs($lly - $core_lly - $edge_gap) <= $flush_tolerance}] \
        [format "macro %s %.2f um from the south core edge" $name [expr {$lly - $core_lly}]]
    }
    expect [expr {$llx >= $core_llx && $urx <= $core_urx}] "macro $name inside the core"

    if {$previous_urx ne ""} {
      set channel_width [expr {$llx - $previous_urx}]
      expect [expr {$channel_width >= $channel_min_target}] \
        [format "channel %s to %s %.2f um" $previous_name $name $channel_width]
    }
    set previous_urx  $urx
    set previous_name $name
  }
}

# Every macro of the design is one of the rows
foreach name [dict keys $macros] {
  if {[lsearch -exact -index 0 $macro_boxes $name] < 0} {
    expect 0 "macro $name belongs to a row"
  }
}

# The logic band between the rows
set north_bottom $core_ury
set south_top    $core_lly
foreach entry $macro_boxes {
  lassign $entry name llx lly urx ury
  if {$ury >= $core_ury - $edge_gap - $flush_tolerance} {
    set north_bottom [expr {min($north_bottom, $lly)}]
  } else {
    set south_top [expr {max($south_top, $ury)}]
  }
}
set band [expr {$north_bottom - $south_top}]
expect [expr {$band >= $channel_min_target}] [format "logic band between the rows %.2f um" $band]

# ===========================================================================
# Pins
# ===========================================================================

set pin_misses 0
set middle_llx [expr {$die_llx + ($die_urx - $die_llx) / 3.0}]
set middle_urx [expr {$die_urx - ($die_urx - $die_llx) / 3.0}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {side patterns} $target_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    expect 0 "pin $name has a target side"
    incr pin_misses
    continue
  }

  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    expect 0 "pin $name is placed"
    incr pin_misses
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set llx [um [$box xMin]]
      set lly [um [$box yMin]]
      set urx [um [$box xMax]]
      set ury [um [$box yMax]]
      set side ""
      if {$lly <= $die_lly} {
        set side south
      } elseif {$ury >= $die_ury} {
        set side north
      } elseif {$llx <= $die_llx} {
        set side west
      } elseif {$urx >= $die_urx} {
        set side east
      }
      set centre [expr {($llx + $urx) / 2.0}]
      set place [format "%s at %.2f, %.2f on %s" $name $llx $lly $layer]
      if {$side ne $wanted} {
        expect 0 "pin $place: on the [expr {$side eq {} ? {inside} : $side}] edge, wanted $wanted"
        incr pin_misses
      } elseif {$wanted in {north south} && ($centre < $middle_llx || $centre > $middle_urx)} {
        expect 0 [format "pin %s: outside the middle third (%.2f to %.2f um)" $place $middle_llx $middle_urx]
        incr pin_misses
      } elseif {$layer ni $signal_layer_range} {
        expect 0 "pin $place: not a signal layer"
        incr pin_misses
      }
    }
  }
}
if {$pin_misses == 0} {
  puts "pass  every pin on its side"
}

# ===========================================================================
# Routing layers
# ===========================================================================

# met5 carries the grid only: no signal wire of the NETS section may use it
set met5_wires 0
set in_nets 0
set channel [open $placed_def r]
while {[gets $channel line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets && [regexp {\mmet5\M} $line]} {
    incr met5_wires
  }
}
close $channel
expect [expr {$met5_wires == 0}] "signal wiring on met5: $met5_wires segments"

# ===========================================================================
# Scan
# ===========================================================================

set scan_flops  0
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(s?e?df[a-z]+)_[0-9]+$} $master_name -> kind]} {
    continue
  }
  if {[string match s* $kind]} {
    incr scan_flops
  } else {
    lappend plain_flops "[$inst getName] ($master_name)"
  }
}
expect [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "scan flops $scan_flops, plain flops [llength $plain_flops]"
foreach entry [lrange $plain_flops 0 9] {
  puts "      $entry"
}

# A chain is stitched when a scan flop drives its scan_out port through
# buffers alone. Before stitching a tie cell drives the port. The chains
# are stitched before detailed placement, so all eight are required.
proc port_driver {net} {
  while {$net ne "NULL" && $net ne ""} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)_} $master_name]} {
      return $master_name
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]] &&
      [regexp {__s?e?df[a-z]+_[0-9]+$} [port_driver [$bterm getNet]]]} {
    incr stitched
  }
}
expect [expr {$stitched == 8}] "scan chains stitched to scan_out: $stitched of 8"

# ===========================================================================
# Port 1 ties
# ===========================================================================

# Every port 1 pin of a macro is held by a tie cell of its own group, which
# stands beside the pins, so that no constant net runs along the margin
proc box_distance {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [um [expr {$dx + $dy}]]
}

set port1_pins  0
set port1_far   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(clk1|csb1|addr1\[\d+\])$} [[$iterm getMTerm] getName]]} {
      continue
    }
    incr port1_pins
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set tie ""
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set tie [$other getInst]
        }
      }
    }
    if {$tie eq "" || [[$tie getMaster] getName] ne $tie_cell} {
      lappend port1_far "$pin: not driven by a tie cell"
      continue
    }
    set distance [box_distance [$iterm getBBox] [$tie getBBox]]
    if {$distance > $tie_reach_target} {
      lappend port1_far [format "%s: tie %s %.1f um away" $pin [$tie getName] $distance]
    }
  }
}
expect [expr {$port1_pins > 0 && [llength $port1_far] == 0}] \
  [format "port 1 pins with a tie within %.0f um: %d of %d" $tie_reach_target \
    [expr {$port1_pins - [llength $port1_far]}] $port1_pins]
foreach entry [lrange $port1_far 0 9] {
  puts "      $entry"
}

# ===========================================================================
# Spare cells
# ===========================================================================

# Every spare stands as the grid stage placed it. A spare is unused, with
# each input on its cluster's tie nets and its outputs open, or used by a
# metal change whose edit list (ECO_FILE) names it. Without an edit list no
# spare may be used. SPARE_DROP leaves one cluster out of the reach rule,
# to show that the rule can fail.
set spare_map $build_dir/reports/spares.txt
if {[info exists ::env(SPARE_MAP)]} {
  set spare_map $::env(SPARE_MAP)
}
set spare_drop ""
if {[info exists ::env(SPARE_DROP)]} {
  set spare_drop $::env(SPARE_DROP)
}
set eco_file ""
if {[info exists ::env(ECO_FILE)]} {
  set eco_file $::env(ECO_FILE)
}

set spare_entries [dict create]
if {[file exists $spare_map]} {
  set channel [open $spare_map r]
  foreach line [split [string trim [read $channel]] \n] {
    if {[llength $line] != 5} {
      expect 0 "spare map line not understood: $line"
      continue
    }
    dict set spare_entries [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
}
expect [expr {[dict size $spare_entries] > 0}] "spare map $spare_map: [dict size $spare_entries] cells"

# Cells and nets named by the edit list, without the escapes of the database
set eco_names [dict create]
if {$eco_file ne ""} {
  set eco_edits 0
  if {[file readable $eco_file]} {
    set channel [open $eco_file r]
    foreach line [split [read $channel] \n] {
      set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
      switch [lindex $words 0] {
        connect    { dict set eco_names [string map {\\ ""} [lindex $words 1]] 1
                     dict set eco_names [string map {\\ ""} [lindex $words 3]] 1 }
        disconnect { dict set eco_names [string map {\\ ""} [lindex $words 1]] 1 }
        create_net { dict set eco_names [string map {\\ ""} [lindex $words 1]] 1 }
        default    { continue }
      }
      incr eco_edits
    }
    close $channel
    expect [expr {$eco_edits > 0}] "edit list $eco_file: $eco_edits edits"
  } else {
    expect 0 "edit list $eco_file can be read"
  }
}

set spare_changed {}
set spare_used    {}
set spare_unnamed {}
set spare_found   0
set cluster_boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> cluster]} {
    continue
  }
  incr spare_found
  if {![dict exists $spare_entries $name]} {
    lappend spare_changed "$name: not in the spare map"
    continue
  }
  lassign [dict get $spare_entries $name] master_name x y orient
  lassign [$inst getLocation] inst_x inst_y
  if {[[$inst getMaster] getName] ne $master_name || $inst_x != $x || $inst_y != $y
      || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne "FIRM"} {
    lappend spare_changed "$name: [[$inst getMaster] getName] at $inst_x $inst_y [$inst getOrient]\
      [$inst getPlacementStatus], placed as $master_name at $x $y $orient FIRM"
  }

  # A tie keeps its nets and is used once they reach beyond its cluster
  set tie_nets [list spare_${cluster}_low spare_${cluster}_high]
  set uses {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[string match *_tie $name]} {
      set wanted [dict get {LO low HI high} $pin]
      if {$net eq "NULL" || [$net getName] ne "spare_${cluster}_$wanted"} {
        lappend spare_changed "$name/$pin: does not drive spare_${cluster}_$wanted"
        continue
      }
      foreach other [$net getITerms] {
        if {![string match spare_${cluster}_* [[$other getInst] getName]]} {
          lappend uses "$pin reaches [string map {\\ ""} [[$other getInst] getName]]"
        }
      }
    } elseif {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        lappend uses "$pin open"
      } elseif {[$net getName] ni $tie_nets} {
        lappend uses "$pin on [string map {\\ ""} [$net getName]]"
      }
    } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend uses "$pin drives [string map {\\ ""} [$net getName]]"
    }
  }
  if {[llength $uses] > 0} {
    set named [dict exists $eco_names $name]
    if {[string match *_tie $name]} {
      foreach net $tie_nets {
        set named [expr {$named || [dict exists $eco_names $net]}]
      }
    }
    set entry "$name: [join $uses {, }]"
    lappend spare_used $entry
    if {!$named} {
      lappend spare_unnamed $entry
    }
  }

  if {$cluster ne $spare_drop} {
    set box [$inst getBBox]
    if {[dict exists $cluster_boxes $cluster]} {
      lassign [dict get $cluster_boxes $cluster] llx lly urx ury
      dict set cluster_boxes $cluster [list [expr {min($llx, [$box xMin])}] [expr {min($lly, [$box yMin])}] \
        [expr {max($urx, [$box xMax])}] [expr {max($ury, [$box yMax])}]]
    } else {
      dict set cluster_boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
foreach name [dict keys $spare_entries] {
  if {[$block findInst $name] eq "NULL"} {
    lappend spare_changed "$name: removed"
  }
}
expect [expr {$spare_found > 0 && [llength $spare_changed] == 0}] \
  "spares as placed, ties on their nets: $spare_found cells, [llength $spare_changed] changed"
foreach entry [lrange $spare_changed 0 9] {
  puts "      $entry"
}

set spare_rule [expr {$eco_file eq "" ? "unused, no edit list given" : "unused or named in $eco_file"}]
expect [expr {$spare_found > 0 && [llength $spare_unnamed] == 0}] \
  "spares $spare_rule: [llength $spare_used] used, [llength $spare_unnamed] of them not named"
foreach entry [lrange $spare_used 0 9] {
  puts "      [expr {$entry in $spare_unnamed ? "not named" : "named    "}]  $entry"
}

# Every standard cell, fill and decap aside, within reach of a cluster
set reach [expr {round($spare_reach_target * [$block getDbUnitsPerMicron])}]
set spare_far {}
set cells_checked 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]
      || [regexp {__(fill|decap)_} [$master getName]]} {
    continue
  }
  incr cells_checked
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set nearest ""
  dict for {cluster cluster_box} $cluster_boxes {
    lassign $cluster_box llx lly urx ury
    set distance [expr {max(0, $llx - $x, $x - $urx) + max(0, $lly - $y, $y - $ury)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest > $reach} {
    lappend spare_far [format "%s at %.1f, %.1f" [$inst getName] [um $x] [um $y]]
  }
}
expect [expr {$cells_checked > 0 && [llength $spare_far] == 0}] \
  [format "cells within %.0f um of a spare cluster: %d of %d (%d clusters%s)" $spare_reach_target \
    [expr {$cells_checked - [llength $spare_far]}] $cells_checked [dict size $cluster_boxes] \
    [expr {$spare_drop eq "" ? "" : ", cluster $spare_drop left out"}]]
foreach entry [lrange $spare_far 0 9] {
  puts "      $entry"
}

# ===========================================================================
# Revision ties
# ===========================================================================

# Each bit of the revision field comes from a tie of its own, one output
# wired and the other free for a metal change
set revision_bits 0
set revision_misses {}
foreach inst [$block getInsts] {
  if {![string match $revision_ties [string map {\\ ""} [$inst getName]]]} {
    continue
  }
  incr revision_bits
  set wired 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr wired
    }
  }
  if {[[$inst getMaster] getName] ne $tie_cell || $wired != 1} {
    lappend revision_misses "[$inst getName]: [[$inst getMaster] getName], $wired outputs wired"
  }
}
expect [expr {$revision_bits == 8 && [llength $revision_misses] == 0}] \
  "revision ties with one output wired: [expr {$revision_bits - [llength $revision_misses]}] of 8"
foreach entry $revision_misses {
  puts "      $entry"
}

# ===========================================================================
# Verdict
# ===========================================================================

if {$misses > 0} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
