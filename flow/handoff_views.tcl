# ---------------------------------------------------------------------------
# handoff_views.tcl  Abstract LEF and netlist with supply pins
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set handoff_dir $::env(HANDOFF_DIR)
set abstract    $handoff_dir/$design.lef
set report_file $handoff_dir/reports/abstract.rpt

load_timing_views
read_db $build_dir/final.odb
set block [ord::get_db_block]

# ===========================================================================
# Netlist with supply pins
# ===========================================================================

# Every cell stays in, taps and fill too, for LVS at the top
write_verilog -include_pwr_gnd $handoff_dir/${design}_pg.v

# ===========================================================================
# Top layer
# ===========================================================================

# The abstract below is opened on met5, which is only right while met5
# holds nothing but the supply straps. Any other shape there stops it.
set met5 [[ord::get_db_tech] findLayer met5]
set straps [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne $met5} {
        continue
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        error "special net [$net getName] has a shape on met5"
      }
      dict incr straps [$net getName]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] eq $met5} {
      error "net [$net getName] is routed on met5"
    }
  }
}
if {[dict size $straps] == 0} {
  error "no supply strap on met5"
}

# ===========================================================================
# Abstract
# ===========================================================================

write_abstract_lef -bloat_occupied_layers $abstract.new

# The blanket obstruction also covers met5. It is dropped there so that the
# SoC straps can reach the block's straps across the die margin.
set source [open $abstract.new]
set target [open $abstract w]
set in_obstruction 0
set dropping       0
set pins           [dict create]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set dropping [expr {$layer eq "met5"}]
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set dropping 0
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set pins $pin {}
  } elseif {[regexp {^\s*(ANTENNA\w+)} $line -> keyword] && [info exists pin]} {
    dict lappend pins $pin $keyword
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && [info exists pin] && $name eq $pin} {
    unset pin
  }
  if {!$dropping} {
    puts $target $line
  }
}
close $source
close $target
file delete $abstract.new

# ===========================================================================
# Antenna data
# ===========================================================================

# Gate area on inputs, diffusion area on outputs. A pin that reaches
# nothing inside carries neither, and is listed.
set gate_pins     0
set driven_pins   0
set unconnected   {}
set missing       {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $pins $name]} {
    lappend missing "$name (not in the abstract)"
    continue
  }
  set keywords [dict get $pins $name]
  set net      [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend unconnected $name
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    incr gate_pins
    set needed ANTENNAGATEAREA
  } else {
    incr driven_pins
    set needed ANTENNADIFFAREA
  }
  if {$needed ni $keywords} {
    lappend missing "$name (no $needed)"
  }
}

set report [open $report_file w]
report_line $report "abstract"                     [file tail $abstract]
report_line $report "obstruction"                  "whole die, li1 to met4 and wells"
report_line $report "met5 supply straps"           [join [lmap {net count} $straps {string cat "$net $count"}] ", "]
report_line $report "pins with gate area"          $gate_pins
report_line $report "pins with diffusion area"     $driven_pins
report_line $report "pins reaching nothing inside" [llength $unconnected]
foreach name [lsort -dictionary $unconnected] {
  puts $report "  $name"
}
foreach item $missing {
  report_line $report "FAIL antenna data" $item
}
close $report

if {[llength $missing] > 0} {
  error "[llength $missing] pins lack antenna data"
}
