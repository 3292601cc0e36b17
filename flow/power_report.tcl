# ---------------------------------------------------------------------------
# power_report.tcl  Power by instance, category and unit
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# ===========================================================================
# Inputs
# ===========================================================================

set layout       $::env(POWER_LAYOUT)
set activity_dir $::env(POWER_ACTIVITY)
set power_dir    $::env(POWER_DIR)
set sdc          constraints/hf.sdc
if {[info exists ::env(POWER_SDC)]} {
  set sdc $::env(POWER_SDC)
}
set views [file join [file dirname $layout] views]
if {[info exists ::env(POWER_VIEWS)]} {
  set views $::env(POWER_VIEWS)
}
set spef ""
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ni {"" none}} {
  set spef $::env(POWER_SPEF)
}

# Every SRAM draws this much beyond its Liberty power (mW)
set sram_extra_mw 3.0

# Share of the signal pins that the activity must cover
set annotation_floor 0.95

set saif [file join $activity_dir activity.saif]
set scope_file [file join $activity_dir activity.scope]
foreach input [list $layout $sdc $saif $scope_file] {
  if {![file exists $input]} {
    error "POWER FAIL: no file at $input"
  }
}
set channel [open $scope_file r]
set scope [string trim [read $channel]]
close $channel
if {[info exists ::env(POWER_SCOPE)]} {
  set scope $::env(POWER_SCOPE)
}

file mkdir $power_dir
set typical_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__tt_025C_1v80.lib]

# ===========================================================================
# Design
# ===========================================================================

read_liberty $typical_lib
foreach master $sram_masters {
  read_liberty $views/${master}_TT_1p8V_25C.lib
}

# A DEF needs the LEF views beside it, a database holds its own
if {[file extension $layout] eq ".def"} {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $views/$master.lef
  }
  read_def $layout
} else {
  read_db $layout
}

read_sdc $sdc
set_propagated_clock [all_clocks]

# ===========================================================================
# Parasitics
# ===========================================================================

if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $rc_file
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  set parasitics "estimated from placement, [file tail $rc_file]"
}

# ===========================================================================
# Activity
# ===========================================================================

read_saif -scope $scope $saif

set signal_pins 0
set annotated 0
set missing {}
foreach pin [get_pins *] {
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  incr signal_pins
  set activity [get_property $pin activity]
  if {[lindex $activity 2] eq "saif"} {
    incr annotated
  } else {
    lappend missing "[get_full_name $pin]\t[join $activity \t]"
  }
}
set channel [open $power_dir/unannotated.txt w]
puts $channel [join $missing \n]
close $channel
set coverage [expr {$signal_pins ? double($annotated) / $signal_pins : 0.0}]
puts [format "activity: %d of %d signal pins from the SAIF (%.2f%%)" $annotated $signal_pins [expr {100 * $coverage}]]
if {$coverage < $annotation_floor} {
  error [format "POWER FAIL: the SAIF gives %d of %d signal pins (scope %s), under %.0f%%" \
           $annotated $signal_pins $scope [expr {100 * $annotation_floor}]]
}

# ===========================================================================
# Cell classes
# ===========================================================================

set block [ord::get_db_block]

# A clock net that still reaches a large part of the block has no tree,
# and the edges at its register pins, which set their clock power, are
# not those of the finished layout
set clock_fanout_limit 200
set clock_nets [dict create]
set widest_clock ""
set widest_fanout 0
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [plain_name $net] 1
  set fanout [llength [$net getITerms]]
  if {$fanout > $widest_fanout} {
    set widest_fanout $fanout
    set widest_clock [plain_name $net]
  }
}
puts "widest clock net: $widest_clock, $widest_fanout pins"
if {$widest_fanout > $clock_fanout_limit} {
  error "POWER FAIL: clock net $widest_clock has $widest_fanout pins, so the layout has no clock tree yet"
}

set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] $register
}

# Class of each instance: sram, clock (every output on a clock net, as the
# timer groups its clock network), register, logic, or physical (no
# signal pins)
set classes [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set name   [plain_name $inst]
  set master [$inst getMaster]
  dict set masters $name [$master getName]
  if {[$master isBlock]} {
    dict set classes $name sram
    continue
  }
  set outputs 0
  set clock_outputs 0
  set signals 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signals
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $clock_nets [plain_name $net]]} {
        incr clock_outputs
      }
    }
  }
  if {$signals == 0} {
    dict set classes $name physical
  } elseif {$outputs > 0 && $clock_outputs == $outputs} {
    dict set classes $name clock
  } elseif {[dict exists $registers $name]} {
    dict set classes $name register
  } else {
    dict set classes $name logic
  }
}

# ===========================================================================
# Units
# ===========================================================================

# Instance name patterns of each unit, the first match wins. Brackets are
# escaped, since string match reads them as a character set.
set unit_prefixes {
  "MAC lanes"           {{g_lane\[*} g_lane__* u_mf_sequencer.*}
  "history"             {{g_history\[*}}
  "taps"                {u_taps0.* u_taps1.* u_tap_store.*}
  "delay line"          {u_delay_even.* u_delay_odd.* u_beamformer.u_delay_writer.*}
  "beam output"         {u_beamformer.u_beam_out.*}
  "focusing engine"     {u_beamformer.* u_seeds.*}
  "bus registers"       {u_ahb_regs.* u_cdc.* u_core_regs.*}
  "clock root"          {u_clock_root.*}
  "sample input"        {u_sample_in.*}
  "spares"              {spare_*}
}
set unit_order [concat [dict keys $unit_prefixes] {"clock tree" "shared" "fill and taps"}]

proc named_unit {name} {
  dict for {unit patterns} $::unit_prefixes {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $unit
      }
    }
  }
  return ""
}

# Loads and drivers of an instance's signal nets
proc net_insts {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {($direction eq "loads" && ![$iterm isOutputSignal])
        || ($direction eq "drivers" && ![$iterm isInputSignal])} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      if {($direction eq "loads" && [$other isInputSignal])
          || ($direction eq "drivers" && [$other isOutputSignal])} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

# Units that a clock cell feeds, through the rest of the tree
set tree_units [dict create]
proc fed_units {inst} {
  set name [plain_name $inst]
  if {[dict exists $::tree_units $name]} {
    return [dict get $::tree_units $name]
  }
  dict set ::tree_units $name {}
  set units {}
  foreach load [net_insts $inst loads] {
    set load_name [plain_name $load]
    set unit [named_unit $load_name]
    if {$unit ne ""} {
      lappend units $unit
    } elseif {[dict get $::classes $load_name] eq "clock"} {
      lappend units {*}[fed_units $load]
    } else {
      lappend units [source_unit $load]
    }
  }
  set units [lsort -unique $units]
  dict set ::tree_units $name $units
  return $units
}

# A cell that layout added goes with the named cell that drives its net,
# through any other added cells. One driven from a port or a tie goes with
# the named cells that it feeds, if they share a unit.
set source_units [dict create]
proc source_unit {inst} {
  set name [plain_name $inst]
  if {[dict exists $::source_units $name]} {
    return [dict get $::source_units $name]
  }
  dict set ::source_units $name shared
  set unit ""
  foreach driver [net_insts $inst drivers] {
    set driver_name [plain_name $driver]
    set unit [named_unit $driver_name]
    if {$unit eq "" && [dict get $::classes $driver_name] ni {sram physical}} {
      set unit [source_unit $driver]
      if {$unit eq "shared"} {
        set unit ""
      }
    }
    if {$unit ne ""} {
      break
    }
  }
  if {$unit eq ""} {
    set fed {}
    foreach load [net_insts $inst loads] {
      set load_unit [named_unit [plain_name $load]]
      if {$load_unit ne ""} {
        lappend fed $load_unit
      }
    }
    set fed [lsort -unique $fed]
    set unit [expr {[llength $fed] == 1 ? [lindex $fed 0] : "shared"}]
  }
  dict set ::source_units $name $unit
  return $unit
}

set units [dict create]
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set unit [named_unit $name]
  if {$unit eq ""} {
    switch [dict get $classes $name] {
      physical {
        set unit "fill and taps"
      }
      clock {
        set fed [lsearch -all -inline -not -exact [fed_units $inst] shared]
        set unit [expr {[llength $fed] == 1 ? [lindex $fed 0] : "clock tree"}]
      }
      default {
        set unit [source_unit $inst]
      }
    }
  }
  dict set units $name $unit
}

# ===========================================================================
# Instance power
# ===========================================================================

set scene [sta::cmd_scene]
set powers [dict create]
foreach inst [get_cells *] {
  dict set powers [get_full_name $inst] [lrange [sta::instance_power $inst $scene] 0 3]
}

report_power -digits 6 > $power_dir/groups.rpt
set channel [open $power_dir/groups.rpt r]
set groups [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set groups $group [dict create internal $internal switching $switching leakage $leakage total $total]
  }
}
close $channel
if {[dict size $groups] != 6} {
  error "POWER FAIL: the group report $power_dir/groups.rpt could not be read"
}

# ===========================================================================
# Register clock pins
# ===========================================================================

# A second pass with every register pin other than its clock held still
# leaves the internal power of the clock pins alone. sky130 gives that
# power without conditions on the other pins, so their duty does not enter.
set still_pins {}
dict for {name register} $registers {
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin direction] in {input output} && ![get_property $pin is_register_clock]} {
      lappend still_pins $pin
    }
  }
}
set_power_activity -pins $still_pins -density 0 -duty 0.5
set clock_parts [dict create]
dict for {name register} $registers {
  dict set clock_parts $name [lindex [sta::instance_power $register $scene] 0]
}

# ===========================================================================
# Instance table
# ===========================================================================

set columns {sram clock register_clock register_data logic leakage}
set table [dict create]
foreach unit $unit_order {
  foreach column $columns {
    dict set table $unit $column 0.0
  }
}
set sram_count 0
set instance_total 0.0

set channel [open $power_dir/instances.tsv w]
puts $channel [join {instance cell internal_w switching_w leakage_w total_w clock_pin_w unit class} \t]
foreach name [lsort [dict keys $powers]] {
  lassign [dict get $powers $name] internal switching leakage total
  set class [dict get $classes $name]
  set unit  [dict get $units $name]
  set clock_part ""
  set dynamic [expr {$internal + $switching}]
  set instance_total [expr {$instance_total + $total}]
  switch $class {
    sram {
      incr sram_count
      dict set table $unit sram [expr {[dict get $table $unit sram] + $total}]
    }
    clock {
      dict set table $unit clock [expr {[dict get $table $unit clock] + $dynamic}]
    }
    register {
      set clock_part [dict get $clock_parts $name]
      dict set table $unit register_clock [expr {[dict get $table $unit register_clock] + $clock_part}]
      dict set table $unit register_data [expr {[dict get $table $unit register_data] + $dynamic - $clock_part}]
    }
    default {
      dict set table $unit logic [expr {[dict get $table $unit logic] + $dynamic}]
    }
  }
  if {$class ne "sram"} {
    dict set table $unit leakage [expr {[dict get $table $unit leakage] + $leakage}]
  }
  puts $channel [join [list $name [dict get $masters $name] $internal $switching $leakage $total $clock_part $unit $class] \t]
}
close $channel

foreach unit $unit_order {
  set sram_power [dict get $table $unit sram]
  if {$sram_power > 0.0} {
    set macros 0
    foreach name [dict keys $classes] {
      if {[dict get $classes $name] eq "sram" && [dict get $units $name] eq $unit} {
        incr macros
      }
    }
    dict set table $unit sram [expr {$sram_power + $macros * $sram_extra_mw * 1e-3}]
  }
}

# ===========================================================================
# Checks
# ===========================================================================

# The classes must add up to the timer's own groups, and the instances to
# its total, or the table would misstate them.
proc group_value {group field} {
  return [dict get $::groups $group $field]
}
set design_total [group_value Total total]
set checks {}
lappend checks [list "instances against the design total" $instance_total $design_total]
set class_sums [dict create clock 0.0 register 0.0 sram 0.0]
foreach name [dict keys $powers] {
  set class [dict get $classes $name]
  if {[dict exists $class_sums $class]} {
    dict set class_sums $class [expr {[dict get $class_sums $class] + [lindex [dict get $powers $name] 3]}]
  }
}
lappend checks [list "clock cells against the Clock group" [dict get $class_sums clock] [group_value Clock total]]
lappend checks [list "registers against the Sequential group" [dict get $class_sums register] [group_value Sequential total]]
lappend checks [list "SRAMs against the Macro group" [dict get $class_sums sram] [group_value Macro total]]
set failures {}
foreach check $checks {
  lassign $check label ours theirs
  if {abs($ours - $theirs) > 1e-3 * abs($theirs) + 1e-9} {
    lappend failures [format "%s: %.6f mW against %.6f mW" $label [expr {$ours * 1e3}] [expr {$theirs * 1e3}]]
  }
}

# ===========================================================================
# Summary
# ===========================================================================

set total_mw [expr {$design_total * 1e3 + $sram_count * $sram_extra_mw}]
set lines {}
lappend lines "Power of $design, typical corner (tt_025C_1v80)"
lappend lines ""
lappend lines [format "%-14s %s" layout $layout]
lappend lines [format "%-14s %s" constraints $sdc]
lappend lines [format "%-14s %s" parasitics $parasitics]
lappend lines [format "%-14s %s (scope %s)" activity $saif $scope]
set channel [open [file join $activity_dir activity.txt] r]
foreach line [split [string trim [read $channel]] \n] {
  lappend lines [format "%-14s %s" "" $line]
}
close $channel
lappend lines [format "%-14s %d of %d signal pins annotated" "" $annotated $signal_pins]
lappend lines [format "%-14s %d SRAMs at %.1f mW each beyond Liberty" "" $sram_count $sram_extra_mw]
lappend lines ""
lappend lines [format "%-28s %10.3f mW" "total" $total_mw]
foreach field {internal switching leakage} {
  lappend lines [format "%-28s %10.3f mW" "  $field" [expr {[group_value Total $field] * 1e3}]]
}
lappend lines [format "%-28s %10.3f mW" "  SRAM beyond Liberty" [expr {$sram_count * $sram_extra_mw}]]
lappend lines ""
lappend lines "Timer groups (mW), SRAMs with their extra power"
foreach group {Sequential Combinational Clock Macro} {
  set value [expr {[group_value $group total] * 1e3}]
  if {$group eq "Macro"} {
    set value [expr {$value + $sram_count * $sram_extra_mw}]
  }
  lappend lines [format "  %-26s %10.3f" $group $value]
}
lappend lines ""

set headings {unit SRAM clock "reg clock" "reg data" logic leakage total}
set rule [string repeat - 104]
lappend lines "Categories by unit (mW). Clock is the tree, clock gates and root muxes;"
lappend lines "reg clock is the internal power of the register clock pins; leakage is"
lappend lines "that of the standard cells."
lappend lines $rule
lappend lines [format "%-18s %10s %10s %10s %10s %10s %10s %10s" {*}$headings]
lappend lines $rule
# Values within rounding of zero print as 0.000, whatever their sign
proc table_line {label values} {
  set line [format %-18s $label]
  foreach value $values {
    append line [format " %10s" [string map {-0.000 0.000} [format %.3f $value]]]
  }
  return $line
}

set column_sums [dict create]
foreach column [concat $columns total] {
  dict set column_sums $column 0.0
}
set channel [open $power_dir/units.tsv w]
puts $channel [join {unit sram_mw clock_mw register_clock_mw register_data_mw logic_mw leakage_mw total_mw} \t]
foreach unit $unit_order {
  set row {}
  set unit_total 0.0
  foreach column $columns {
    set value [expr {[dict get $table $unit $column] * 1e3}]
    lappend row $value
    set unit_total [expr {$unit_total + $value}]
    dict set column_sums $column [expr {[dict get $column_sums $column] + $value}]
  }
  lappend row $unit_total
  dict set column_sums total [expr {[dict get $column_sums total] + $unit_total}]
  lappend lines [table_line $unit $row]
  puts $channel [join [concat [list $unit] [lmap value $row {format %.6f $value}]] \t]
}
close $channel
lappend lines $rule
set row {}
foreach column [concat $columns total] {
  lappend row [dict get $column_sums $column]
}
lappend lines [table_line total $row]
lappend lines $rule
lappend lines ""

foreach failure $failures {
  lappend lines "CHECK FAIL: $failure"
}
lappend lines [expr {[llength $failures] ? "POWER FAIL" : "POWER PASS"}]

set channel [open $power_dir/summary.rpt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {[llength $failures]} {
  error "POWER FAIL: [llength $failures] checks failed"
}
