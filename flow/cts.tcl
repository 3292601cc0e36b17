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
pad_npc_cells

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
# 0.55 ns against 0.33 ns for clkinv_16. Every tap sits behind an even
# number of inverters, so the taps keep the polarity of the root.
set trunk_cell     sky130_fd_sc_hd__clkinv_16
set trunk_master   [$db findMaster $trunk_cell]
set trunk_width    [um [$trunk_master getWidth]]
set core_root_cell u_clock_root.u_core_test_mux.u_nand_out

# ===========================================================================
# Reference path
# ===========================================================================

# The root's high and low times differ from half a period by the
# difference of the rise and fall delays from each reference pin to the
# mux output. The reference buffer passes a falling edge about 7 ps later
# than a rising one at ss, and the mux NANDs at nand2_8 take that back.
# Each stage's share depends on its load, so the buffers and the NANDs are
# set at fixed places and held FIRM, and every layout gets the same wires.
# The test mux input stays at nand2_4 and its output is nand2_8, which
# keeps the insertion as it was.
set reference_places {
  u_clock_root.u_core_mux.u_nand_a          sky130_fd_sc_hd__nand2_8  -11.0  12.0
  u_clock_root.u_core_mux.u_nand_b          sky130_fd_sc_hd__nand2_8   -3.0  12.0
  u_clock_root.u_core_mux.u_nand_out        sky130_fd_sc_hd__nand2_8    5.0  12.0
  u_clock_root.u_hf_test_mux.u_nand_func    sky130_fd_sc_hd__nand2_2  -12.0   9.3
  u_clock_root.u_lf_test_mux.u_nand_func    sky130_fd_sc_hd__nand2_2   -8.0   9.3
  u_clock_root.u_core_test_mux.u_nand_func  sky130_fd_sc_hd__nand2_4    4.0   9.3
  u_clock_root.u_core_test_mux.u_nand_out   sky130_fd_sc_hd__nand2_8   10.0   9.3
}
set root_x [expr {$core_llx + $core_width / 2.0}]
set root_y [expr {[um [$core yMax]] - $clock_root_depth}]

# A cell moved so that its centre lies near (x, y), on the row grid
proc place_near {inst x y} {
  global core_llx core_lly row_height site_width
  set width [um [[$inst getMaster] getWidth]]
  set llx [expr {$core_llx + round(($x - $width / 2.0 - $core_llx) / $site_width) * $site_width}]
  set lly [expr {$core_lly + round(($y - $core_lly) / $row_height) * $row_height}]
  $inst setLocation [dbu $llx] [dbu $lly]
  $inst setPlacementStatus PLACED
}

set reference_insts {}
foreach {name master dx dy} $reference_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no reference path cell $name"
  }
  $inst swapMaster [$db findMaster $master]
  place_near $inst [expr {$root_x + $dx}] [expr {$root_y + $dy}]
  lappend reference_insts $inst
}
foreach {port nand} {ref_hf u_clock_root.u_core_mux.u_nand_a ref_lf u_clock_root.u_core_mux.u_nand_b} {
  set inst [[[[$block findInst $nand] findITerm A] getNet] getFirstOutput]
  if {$inst eq "NULL" || ![string match ${port}_buffer* [[$inst getInst] getName]]} {
    error "no reference buffer drives $nand"
  }
  set inst [$inst getInst]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  place_near $inst [um [$pin_box xCenter]] [expr {[um [$pin_box yCenter]] - $reference_buffer_inset}]
  lappend reference_insts $inst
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
# Stage 2 is two pairs there. One cell each way drives the run to a
# quarter point, from which the four inner segments, which hold most
# registers, take their taps through a buffer that keeps the root's
# polarity. The other drives the run to a stage-3 inverter at the quarter
# point, which reaches the outer segments through a stage-4 pair at each
# eighth point, as in an H-tree.
set tap_buffer  [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set centre_x    [expr {$core_llx + $core_width / 2.0}]
set segment     [expr {$core_width / 8.0}]
set tap_nets    [lrepeat 8 ""]

set net [add_clock_cell $trunk_master core_trunk_1_0 \
          [um [$root_box xCenter]] [um [$root_box yCenter]] $root_net]
lappend trunk_nets $net

foreach side {-1 1} index {0 1} {
  set run [add_clock_cell $trunk_master core_trunk_2_$index \
            [expr {$centre_x + $side * $trunk_width}] $band_y $net]
  lappend trunk_nets $run

  foreach step {0 1} {
    set seg [expr {$side < 0 ? 3 - $step : 4 + $step}]
    set tap [add_clock_cell $tap_buffer core_tap_$seg \
              [expr {$core_llx + ($seg + 0.5) * $segment}] $band_y $run]
    lset tap_nets $seg $tap
    lappend trunk_nets $tap
  }

  # The run to the outer segments has its own stage-2 cell, so that the
  # inner taps' load does not slow the edge at the quarter point
  set outer_run [add_clock_cell $trunk_master core_trunk_2_[expr {$index + 2}] \
                  [expr {$centre_x + $side * 2.0 * $trunk_width}] $band_y $net]
  lappend trunk_nets $outer_run
  set outer [add_clock_cell $trunk_master core_trunk_3_$index \
              [expr {$centre_x + $side * 2.0 * $segment}] $band_y $outer_run]
  lappend trunk_nets $outer
  set eighth [expr {$centre_x + $side * 3.0 * $segment}]
  foreach pair_side {-1 1} {
    set seg [expr {$side < 0 ? ($pair_side < 0 ? 0 : 1) : ($pair_side < 0 ? 6 : 7)}]
    set tap [add_clock_cell $trunk_master core_tap_$seg \
              [expr {$eighth + $pair_side * $trunk_width}] $band_y $outer]
    lset tap_nets $seg $tap
    lappend trunk_nets $tap
  }
}

# ===========================================================================
# Sinks to their nearest tap
# ===========================================================================

proc group_span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Items are {x y iterm}; returns groups of at most size items and span um
proc split_groups {items size span} {
  lassign [group_span $items] dx dy
  if {[llength $items] <= 1 || ([llength $items] <= $size && $dx + $dy <= $span)} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                 [split_groups [lrange $sorted $half end] $size $span]]
}

# ===========================================================================
# Clock gates of synthesis
# ===========================================================================

# Synthesis groups the bits of an enable with no regard to place, so a
# gate may reach registers across the strip (2.6 ns of slew on one). Each
# gate is copied until every copy drives one compact group, and stands at
# its group's centre. The lanes' own gates are copied the same way, so
# that every gate of the core takes the place of a leaf buffer and the
# gated and free branches balance by construction. A gate of 16 registers
# took about 0.5 ns at ss, the slowest leaf of the tree (run H6), so a
# copy drives at most 12.
set gate_group_size 12
set gate_group_span 80.0
set gate_copies 0

# Loads of a gate's output as {x y iterm}
proc gate_loads {gate} {
  set items {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend items [list [um [$box xCenter]] [um [$box yCenter]] $iterm]
    }
  }
  return $items
}

# The first group stays on the gate and each other group gets a copy
proc spread_gate {inst groups} {
  global block core_llx core_lly site_width row_height gate_copies
  foreach group $groups index [lsearch -all $groups *] {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set gate $inst
    if {$index > 0} {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy[incr gate_copies]]
      foreach pin {CLK GATE SCE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gate getName]_gclk]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set width [um [[$gate getMaster] getWidth]]
    $gate setLocation [dbu [expr {$core_llx + round(($x - $width / 2.0 - $core_llx) / $site_width) * $site_width}]] \
      [dbu [expr {$core_lly + round(($y - $core_lly) / $row_height) * $row_height}]]
    $gate setPlacementStatus PLACED
  }
}

# Gates of the core: those of synthesis and the lanes' gates; spares and
# the gates of single SRAMs are left alone
proc core_gate {inst} {
  set name [$inst getName]
  return [expr {[string match clockgate* $name]
                || [regexp {^g_lane\\?\[[0-9]+\\?\]\.u_lane\.u_gate\.u_cell$} $name]}]
}

# ===========================================================================
# Gates moved up the tree
# ===========================================================================

# The registers below hold in most cycles: the ring turns in about 9% of
# them, the focusing stages load only on valid elements and the delay
# writer's hold registers once in each group of lane results. Their gates
# are merged by enable, and each gate drives a compact group through leaf
# buffers of its own, so that the whole subtree stops while it is closed.
# A moved gate takes the place of a mid buffer on a tap of its own. It
# sees the clock a stage earlier than a leaf gate, so only an enable that
# comes from a register, through its fanout tree at most, is taken.
set moved_registers {
  u_beamformer.u_focus_recursion.ring_*
  u_beamformer.u_focus_engine.*
  u_beamformer.u_delay_writer.hold_*
}
set moved_gate_cell  sky130_fd_sc_hd__sdlclkp_4
set moved_group_size 96
set moved_group_span 250.0
set moved_leaf_size  24
set moved_leaf_span  120.0
set moved_per_tap    10

proc moved_register {name} {
  global moved_registers
  foreach pattern $moved_registers {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      return 1
    }
  }
  return 0
}

# Cell that drives a net, past the buffers and inverters of its fanout tree
proc enable_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Buffers and inverters left with no load once their gates are gone
proc remove_dead_buffers {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    if {![regexp {__(buf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::moved_removed
    set net $input
  }
}
set moved_removed 0

set moved_sets [dict create]
set moved_skipped {}
foreach inst [$block getInsts] {
  if {![string match clockgate* [$inst getName]]} {
    continue
  }
  set loads [gate_loads $inst]
  if {[llength $loads] == 0} {
    continue
  }
  set all_moved 1
  foreach item $loads {
    if {![moved_register [[[lindex $item 2] getInst] getName]]} {
      set all_moved 0
      break
    }
  }
  if {!$all_moved} {
    continue
  }
  set enable [[$inst findITerm GATE] getNet]
  set source [enable_source $enable]
  if {$source eq "" || ![regexp {__s?df} [[$source getMaster] getName]]} {
    lappend moved_skipped [$inst getName]
    continue
  }
  dict lappend moved_sets [$source getName] $inst
}

set moved_gates  [dict create]
set moved_leaves 0
set moved_merged 0
dict for {source gates} $moved_sets {
  set lead  [lindex $gates 0]
  set nets  [dict create]
  foreach pin {CLK GATE SCE} {
    dict set nets $pin [[$lead findITerm $pin] getNet]
  }
  set loads {}
  foreach gate $gates {
    lappend loads {*}[gate_loads $gate]
  }
  set enables {}
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    foreach item [gate_loads $gate] {
      [lindex $item 2] disconnect
    }
    lappend enables [[[$gate findITerm GATE] getNet] getName]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $output
    incr moved_merged
  }

  set index 0
  foreach group [split_groups $loads $moved_group_size $moved_group_span] {
    set name ${source}_gate_[incr index]
    set name [string map {\\ {} [ _ ] _ . _} $name]
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set gate [odb::dbInst_create $block [$db findMaster $moved_gate_cell] clockgate_$name]
    foreach pin {CLK GATE SCE} {
      [$gate findITerm $pin] connect [dict get $nets $pin]
    }
    set gclk [odb::dbNet_create $block clockgate_${name}_gclk]
    $gclk setSigType CLOCK
    [$gate findITerm GCLK] connect $gclk
    set width [um [[$gate getMaster] getWidth]]
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $gate setLocation [dbu [expr {$core_llx + round(($x - $width / 2.0 - $core_llx) / $site_width) * $site_width}]] \
      [dbu [expr {$core_lly + round(($y - $core_lly) / $row_height) * $row_height}]]
    $gate setPlacementStatus PLACED
    dict set moved_gates [$gate getName] [llength $group]

    set leaf_index 0
    foreach leaf [split_groups $group $moved_leaf_size $moved_leaf_span] {
      set lx 0.0
      set ly 0.0
      foreach item $leaf {
        set lx [expr {$lx + [lindex $item 0]}]
        set ly [expr {$ly + [lindex $item 1]}]
      }
      set master [expr {[llength $leaf] <= 16 ? "sky130_fd_sc_hd__clkbuf_8" : "sky130_fd_sc_hd__clkbuf_16"}]
      set out [add_clock_cell [$db findMaster $master] ${name}_leaf_[incr leaf_index] \
                [expr {$lx / [llength $leaf]}] [expr {$ly / [llength $leaf]}] $gclk]
      foreach item $leaf {
        [lindex $item 2] connect $out
      }
      incr moved_leaves
    }
  }

  foreach name [lsort -unique $enables] {
    remove_dead_buffers [$block findNet $name]
  }
}
puts "Moved gates: [dict size $moved_gates] in the place of $moved_merged, $moved_leaves leaf buffers, $moved_removed enable buffers removed, [llength $moved_skipped] left at the leaves"

# ===========================================================================
# Leaf gates
# ===========================================================================

set lane_gates 0
foreach inst [$block getInsts] {
  if {[dict exists $moved_gates [$inst getName]]} {
    continue
  }
  if {[core_gate $inst]} {
    incr lane_gates [string match g_lane* [$inst getName]]
    spread_gate $inst [split_groups [gate_loads $inst] $gate_group_size $gate_group_span]
  }
}
if {$lane_gates == 0} {
  error "no lane clock gate found to copy"
}

set segment [expr {$core_width / [llength $tap_nets]}]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "core_trunk_1_0"} {
    lappend sinks $iterm
  }
}

set branch_sinks [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set tap  [expr {int(floor(([um [[$inst getBBox] xCenter]] - $core_llx) / $segment))}]
  set tap  [expr {min(max($tap, 0), [llength $tap_nets] - 1)}]
  set target [lindex $tap_nets $tap]
  $iterm disconnect
  $iterm connect $target
  dict incr branch_sinks [$target getName]
}

# Every local tree is built two levels deep under its tap (a mid buffer,
# then a leaf buffer or a clock gate), so that branches balance by
# construction: a segment with more sinks than that serves gets further tap
# cells on its run, of the tap's own kind, and its sinks are split between
# them by area. A mid buffer takes up to 16 leaves or gates and a tap up
# to 12 mid buffers, so 120 sinks a tap keep two levels with room for
# groups that their span splits. A tap's input adds little load to the
# run.
# Moved gates go onto tap cells of their own, at most moved_per_tap each,
# where they stand level with the mid buffers of the other taps.
set tap_sinks_max 120

# A further tap cell of the tap's kind on its run, for a group of its loads
proc split_tap {tap_cell net group} {
  global trunk_nets tap_nets branch_sinks band_y
  set x 0.0
  foreach item $group {
    set x [expr {$x + [lindex $item 0]}]
  }
  set name [$tap_cell getName]_[llength $trunk_nets]
  set split_net [add_clock_cell [$tap_cell getMaster] $name [expr {$x / [llength $group]}] $band_y \
    [[$tap_cell findITerm A] getNet]]
  foreach item $group {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $split_net
  }
  dict set branch_sinks [$split_net getName] [llength $group]
  dict incr branch_sinks [$net getName] [expr {-[llength $group]}]
  lappend trunk_nets $split_net
  lappend tap_nets   $split_net
}
foreach net $tap_nets {
  set tap_cell [[$net getFirstOutput] getInst]
  set loads {}
  set moved_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set item [list [um [$box xCenter]] [um [$box yCenter]] $iterm]
      if {[dict exists $moved_gates [[$iterm getInst] getName]]} {
        lappend moved_loads $item
      } else {
        lappend loads $item
      }
    }
  }
  set moved_parts [expr {int(ceil([llength $moved_loads] / double($moved_per_tap)))}]
  if {$moved_parts > 0} {
    set size [expr {int(ceil([llength $moved_loads] / double($moved_parts)))}]
    foreach group [split_groups $moved_loads $size 1e9] {
      split_tap $tap_cell $net $group
    }
  }
  set parts [expr {int(ceil([llength $loads] / double($tap_sinks_max)))}]
  if {$parts < 2} {
    continue
  }
  set size   [expr {int(ceil([llength $loads] / double($parts)))}]
  set groups [split_groups $loads $size 1e9]
  foreach group [lrange $groups 1 end] {
    split_tap $tap_cell $net $group
  }
}
set branch_nets $tap_nets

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
foreach inst [concat $trunk_insts $reference_insts] {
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

# ===========================================================================
# Local trees
# ===========================================================================

# hclk and the two reference branches, which clock only the mux enables
set other_nets {}
foreach cell {u_clock_root.u_bus_test_mux.u_nand_out
              u_clock_root.u_hf_test_mux.u_nand_out
              u_clock_root.u_lf_test_mux.u_nand_out} {
  lappend other_nets [[[$block findInst $cell] findITerm Y] getNet]
}
set other_nets [lmap net $other_nets {$net getName}]

# The tree builder splits each tap's area in two at every level, which
# took five buffer levels under a tap of 3,000 registers. The core's local
# trees are built here instead, by clustering: leaf buffers over groups of
# sinks, then mid buffers over groups of leaves, until the tap or gate can
# drive what is left. Groups are split in halves across their longer side,
# so they stay compact and about equal in load.
# Each branch is built with each set of limits below and keeps the one
# with the earliest latest sink. A set gives, for each level from the
# leaves up, the items per buffer and the largest span of a group (um,
# width plus height), then the most buffers that the tap or gate drives.
set tap_options {
  {{32 150.0} {16 300.0} {8 800.0} {8 100000.0}}  6
  {{32 150.0} {16 300.0} {8 800.0} {8 100000.0}}  12
  {{40 180.0} {16 500.0} {8 100000.0}}            12
}
set leaf_cells  {16 sky130_fd_sc_hd__clkbuf_8 32 sky130_fd_sc_hd__clkbuf_16}
set mid_cell    sky130_fd_sc_hd__clkbuf_16

# Clock gates among the sinks join the tree one level up, since a gate
# delays its registers about as much as a buffer level
proc build_local_tree {net prefix tree_levels limit} {
  global block db leaf_cells mid_cell

  set items {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set item [list [um [$box xCenter]] [um [$box yCenter]] $iterm]
      if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $item
      } else {
        lappend items $item
      }
    }
  }

  set created {}
  set level 0
  if {[llength $items] + [llength $gates] == 0} {
    return [list 0 {}]
  }
  while {1} {
    if {$level == 1} {
      lappend items {*}$gates
      set gates {}
    }
    lassign [lindex $tree_levels [expr {min($level, [llength $tree_levels] - 1)}]] size span
    lassign [group_span [concat $items $gates]] dx dy
    set count [llength [concat $items $gates]]
    if {$level == 0 && $count <= $size && $dx + $dy <= $span} {
      break
    }
    if {$level > 0 && $count <= $limit} {
      break
    }
    if {[llength $items] == 0} {
      incr level
      continue
    }
    set next {}
    set index 0
    foreach group [split_groups $items $size $span] {
      set master $mid_cell
      if {$level == 0} {
        foreach {most cell} $leaf_cells {
          if {[llength $group] <= $most} {
            set master $cell
            break
          }
        }
      }
      set x 0.0
      set y 0.0
      foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set out [add_clock_cell [$db findMaster $master] ${prefix}_${level}_[incr index] $x $y $net]
      set inst [[$out getFirstOutput] getInst]
      lappend created $inst
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $out
      }
      lappend next [list $x $y [$inst findITerm A]]
    }
    set items $next
    incr level
  }
  return [list $level $created]
}

# Takes a trial tree out again, leaves first
proc remove_tree {cells} {
  foreach inst [lreverse $cells] {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
}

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

set local_cells  {}
set local_levels [dict create]
set local_choice [dict create]
foreach net $tap_nets {
  set options $tap_options
  set prefix  [$net getName]
  set best ""
  set index 0
  foreach {levels limit} $options {
    incr index
    lassign [build_local_tree $net $prefix $levels $limit] count cells
    if {[llength $cells] == 0} {
      # A compact group behind a clock gate needs no tree
      set best [list 0.0 $index $levels $limit]
      break
    }
    estimate_parasitics -placement
    set arrival [branch_arrival $net]
    if {$best eq "" || $arrival < [lindex $best 0]} {
      set best [list $arrival $index $levels $limit]
    }
    remove_tree $cells
  }
  lassign $best arrival index levels limit
  lassign [build_local_tree $net $prefix $levels $limit] count cells
  lappend local_cells {*}$cells
  dict set local_levels [$net getName] $count
  dict set local_choice [$net getName] $index
}
estimate_parasitics -placement
detailed_placement

# hclk and the reference branches keep the tree builder's trees
set tree_args {
  -buf_list   {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  -root_buf   sky130_fd_sc_hd__clkbuf_16
  -apply_ndr  none
  -sink_clustering_size         32
  -sink_clustering_max_diameter 100
}
clock_tree_synthesis -clk_nets $other_nets {*}$tree_args

# ===========================================================================
# One latency target
# ===========================================================================

# The tree builder balances each net on its own. The branches are brought
# to the latest of them by delay cells at their roots, tried largest
# first and kept where they do not overshoot.
# Each branch takes the largest delay cells that keep it at or under the
# target
set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2
  sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkbuf_2
  sky130_fd_sc_hd__clkbuf_1
}

# The local trees were timed before they were legalized
estimate_parasitics -placement
set before [dict create]
foreach net $branch_nets {
  dict set before [$net getName] [branch_arrival $net]
}
set latency_target [tcl::mathfunc::max {*}[dict values $before]]
puts "Latency target [format %.3f $latency_target] ns, set by [lindex [lsort -real -stride 2 -index 1 $before] end-1]"

# A tap drives a wide net, so the delay cells go in front of its cell,
# where they drive one input
set pad_insts {}
foreach net $branch_nets {
  set latest [dict get $before [$net getName]]
  set driver [[$net getFirstOutput] getInst]
  set input_pin [$driver findITerm A]
  foreach pad $pad_cells {
    while {1} {
      set input_net [$input_pin getNet]
      set name [$net getName]_pad_[llength $pad_insts]
      set pad_net [odb::dbNet_create $block ${name}_out]
      $pad_net setSigType CLOCK
      set inst [odb::dbInst_create $block [$db findMaster $pad] $name]
      [$inst findITerm A] connect $input_net
      [$inst findITerm X] connect $pad_net
      $input_pin disconnect
      $input_pin connect $pad_net
      set box [$driver getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED

      estimate_parasitics -placement
      set trial [branch_arrival $net]
      if {$trial > $latest && $trial <= $latency_target} {
        set latest $trial
        lappend pad_insts $inst
        continue
      }

      $input_pin disconnect
      $input_pin connect $input_net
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

# ===========================================================================
# Heavy gates
# ===========================================================================

# A gate whose output slew at the slow corner passes the limit has its
# group split in two. 0.25 ns at ss is about sign-off's 150 ps at typical.
set gate_slew_limit 0.25
set heavy_gates 0
foreach inst [$block getInsts] {
  if {![core_gate $inst]} {
    continue
  }
  set pin  [get_pins [$inst getName]/GCLK]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set loads [gate_loads $inst]
  if {$slew > $gate_slew_limit && [llength $loads] > 1} {
    spread_gate $inst [split_groups $loads [expr {([llength $loads] + 1) / 2}] 1e9]
    incr heavy_gates
  }
}
estimate_parasitics -placement

# ===========================================================================
# Early leaves
# ===========================================================================

# Inside a branch, flops behind a clock gate and flops on a leaf buffer
# part by up to half a nanosecond, more than the branch pads can see. Each
# leaf cell of the core tree whose registers arrive more than the window
# ahead of the target gets delay cells at its input in the same way.
set leaf_window 0.25
set leaf_cells {}

# Delay cells are placed on the estimate, which reads padded leaves about
# 0.2 ns below the extraction, so they stop leaf_margin short of the target.
set leaf_margin 0.10

set pending [list $root_net]
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set has_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkbuf_|clkinv_|clkdlybuf|sdlclkp_)} $master]} {
      lappend pending [[$inst getFirstOutput] getNet]
    } elseif {[regexp {__s?df} $master]} {
      set has_register 1
    }
  }
  if {$has_register && $net ne $root_net} {
    lappend leaf_cells [[$net getFirstOutput] getInst]
  }
}

# The leaves are padded together, one size at a time and largest first:
# a delay cell goes in front of every early leaf, and comes out again where
# it overshoots the target, until a size fits nowhere.
proc add_pad {driver master name} {
  global block
  set input_pin [$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  set input_net [$input_pin getNet]
  set pad_net [odb::dbNet_create $block ${name}_out]
  $pad_net setSigType CLOCK
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $pad_net
  $input_pin disconnect
  $input_pin connect $pad_net
  set box [$driver getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

proc remove_pad {inst} {
  set input_net [[$inst findITerm A] getNet]
  set pad_net   [[$inst findITerm X] getNet]
  foreach iterm [$pad_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $pad_net
}

set early [dict create]
foreach driver $leaf_cells {
  set latest [branch_arrival [[$driver getFirstOutput] getNet]]
  if {$latest < $latency_target - $leaf_window} {
    dict set early [$driver getName] $latest
  }
}
set leaf_pads 0
foreach pad $pad_cells {
  while {[dict size $early] > 0} {
    set trials [dict create]
    foreach name [dict keys $early] {
      set driver [$block findInst $name]
      dict set trials $name [add_pad $driver [$db findMaster $pad] ${name}_leaf_pad_[incr leaf_pads]]
    }
    estimate_parasitics -placement
    set kept 0
    dict for {name inst} $trials {
      set trial [branch_arrival [[[$block findInst $name] getFirstOutput] getNet]]
      if {$trial <= $latency_target - $leaf_margin} {
        dict set early $name $trial
        if {$trial >= $latency_target - $leaf_window} {
          dict unset early $name
        }
        lappend pad_insts $inst
        incr kept
      } else {
        remove_pad $inst
        dict unset early $name
      }
    }
    estimate_parasitics -placement
    if {$kept == 0} {
      break
    }
  }
  # Leaves that a smaller size may still lift
  foreach driver $leaf_cells {
    set name [$driver getName]
    set latest [branch_arrival [[$driver getFirstOutput] getNet]]
    if {$latest < $latency_target - $leaf_window} {
      dict set early $name $latest
    }
  }
}
set leaf_pad_count [llength [lsearch -all -glob [lmap inst $pad_insts {$inst getName}] *_leaf_pad_*]]
detailed_placement

# The trunk, its taps and the delay cells keep their size and place
set_dont_touch [lmap inst [concat $trunk_insts $pad_insts] {$inst getName}]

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
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire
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
puts $report [format "%-20s %7s %7s %7s %12s %12s" branch sinks levels option "latest (ns)" "padded (ns)"]
foreach net $branch_nets {
  set name [$net getName]
  puts $report [format "%-20s %7d %7d %7d %12.3f %12.3f" $name [expr {[dict exists $branch_sinks $name] ? [dict get $branch_sinks $name] : 0}] \
    [dict get $local_levels $name] [dict get $local_choice $name] [dict get $before $name] [dict get $after $name]]
}
report_line $report "local tree cells" [llength $local_cells]
report_line $report "clock gate copies" $gate_copies
report_line $report "moved gates" [dict size $moved_gates]
report_line $report "gates merged into them" $moved_merged
report_line $report "enable buffers left without load" $moved_removed
report_line $report "leaf buffers of moved gates" $moved_leaves
report_line $report "gates left at the leaves for their enable" [llength $moved_skipped]
report_line $report "heavy gates split" $heavy_gates
report_line $report "leaf cells" [llength $leaf_cells]
report_line $report "leaf pad cells" $leaf_pad_count
close $report

save_stage 8_cts
