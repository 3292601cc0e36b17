# ---------------------------------------------------------------------------
# check_route.tcl  Router results and port 1 ties of the SRAMs
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set stage final
if {[info exists ::env(ROUTE_STAGE)]} {
  set stage $::env(ROUTE_STAGE)
}
set route_report $build_dir/reports/route.rpt

read_db $build_dir/$stage.odb
set block [ord::get_db_block]

set failures 0
set passes 0
proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
    incr ::passes
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# ===========================================================================
# Route report
# ===========================================================================

set channel [open $route_report r]
set report [read $channel]
close $channel

foreach label {
  "router violations"
  "antenna violations, routed"
  "design rule violations, after fill"
} {
  if {[regexp -line "^$label\\s+(\\d+)\\s*$" $report -> count]} {
    check [expr {$count == 0}] "$label: $count"
  } else {
    check 0 "$label: not in $route_report"
  }
}

# ===========================================================================
# Antennas
# ===========================================================================

if {[catch {check_antennas} antennas]} {
  check 0 "antenna check on $stage.odb did not run: $antennas"
} else {
  check [expr {[string is integer -strict $antennas] && $antennas == 0}] \
    "antenna violations in $stage.odb: $antennas"
}

# ===========================================================================
# Port 1 ties
# ===========================================================================

# Metal pieces of a net: each wire segment is one piece, and each via one
# piece that joins its metal boxes. Pieces are {layer xmin ymin xmax ymax}
# lists of boxes.
proc wire_pieces {net} {
  set pieces {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $pieces
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set boxes {}
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      lappend pieces $boxes
    } else {
      lappend pieces [list [list [[$shape getTechLayer] getName] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
  }
  return $pieces
}

proc pin_piece {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}

proc touching {first second} {
  foreach a $first {
    lassign $a layer ax0 ay0 ax1 ay1
    foreach b $second {
      lassign $b other bx0 by0 bx1 by1
      if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

# Pins of the net that its wires do not join to the first pin
proc open_pins {net} {
  set iterms [$net getITerms]
  set pieces {}
  foreach iterm $iterms {
    lappend pieces [pin_piece $iterm]
  }
  set pin_count [llength $pieces]
  lappend pieces {*}[wire_pieces $net]

  # Spread from the first pin over touching pieces
  set reached [lrepeat [llength $pieces] 0]
  lset reached 0 1
  set queue {0}
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    for {set i 0} {$i < [llength $pieces]} {incr i} {
      if {![lindex $reached $i] && [touching [lindex $pieces $current] [lindex $pieces $i]]} {
        lset reached $i 1
        lappend queue $i
      }
    }
  }

  set open {}
  for {set i 0} {$i < $pin_count} {incr i} {
    if {![lindex $reached $i]} {
      set iterm [lindex $iterms $i]
      lappend open "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    }
  }
  return $open
}

set port1_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^(clk1|csb1|addr1\[\d+\])$} [[$iterm getMTerm] getName]]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        check 0 "[plain_name $inst]/[[$iterm getMTerm] getName] has no net"
      } else {
        dict set port1_nets [$net getName] $net
      }
    }
  }
}
check [expr {[dict size $port1_nets] > 0}] "port 1 nets found: [dict size $port1_nets]"

set open_nets 0
dict for {name net} $port1_nets {
  set open [open_pins $net]
  if {[llength $open] > 0} {
    incr open_nets
    check 0 "port 1 net $name leaves open: [join $open {, }]"
  }
}
check [expr {$open_nets == 0}] "port 1 nets with an open pin: $open_nets of [dict size $port1_nets]"

puts "route checks: $passes passed, $failures failed"
if {$failures > 0} {
  exit 1
}
