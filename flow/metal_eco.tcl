# ---------------------------------------------------------------------------
# metal_eco.tcl  Netlist edits on the routed layout, metal only
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set eco_file $::env(ECO_FILE)
set base_dir $::env(ECO_BASE)

set report_dir $build_dir/reports
file mkdir $report_dir
set summary [open $report_dir/metal_eco.rpt w]

proc stop {message} {
  puts $::summary "FAIL  $message"
  close $::summary
  error "metal ECO: $message"
}

# Names are taken as written in the edit list, in the DEF or without the
# escapes that the database puts before brackets in hierarchical names
proc find_object {kind name} {
  set plain [string map {\\ {}} $name]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $plain] $plain] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc find_pin {label inst pin} {
  set iterm [$inst findITerm [string map {\\ {}} $pin]]
  if {$iterm eq "NULL"} {
    stop "$label: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    stop "$label: supply pin [$inst getName]/$pin is not edited"
  }
  return $iterm
}

proc signal_net {label name} {
  set net [find_object Net $name]
  if {$net eq "NULL"} {
    stop "$label: no net $name"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    stop "$label: supply net $name is not edited"
  }
  return $net
}

# The flow keeps the revision ties, the spares and their nets under
# dont_touch, which the database enforces on every connection. It is
# lifted for the edits and set again once the nets are routed.
proc release {kind object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held [list $kind [$object getName]]
  }
}

proc touch {net} {
  dict set ::touched [$net getName] 1
}

proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [join $pins " "]
}

# Everything that a placement step could change, for each instance
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}

# Every opcode and value of each signal wire, to find the wires that the
# router moved besides those of the edited nets
proc wire_prints {} {
  set prints [dict create]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set entries {}
      set count [$wire length]
      for {set index 0} {$index < $count} {incr index} {
        lappend entries [$wire getOpcode $index] [$wire getData $index]
      }
      dict set prints [$net getName] [join $entries ,]
    }
  }
  return $prints
}

# ===========================================================================
# Edit list
# ===========================================================================

# The whole list is parsed before the layout is read, so that a bad line
# stops the stage with nothing edited
set argument_counts {revision 1 disconnect 2 connect 3 create_net 1}
set edits {}
set revisions 0
set channel [open $eco_file r]
set number 0
foreach line [split [read $channel] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set keyword [lindex $words 0]
  if {![dict exists $argument_counts $keyword]} {
    stop "$eco_file line $number: unknown edit '$keyword'"
  }
  set count [dict get $argument_counts $keyword]
  if {[llength $words] != $count + 1} {
    stop "$eco_file line $number: $keyword takes $count argument(s): $line"
  }

  # Decimal or 0x hexadecimal, never octal
  if {$keyword eq "revision"} {
    set text [lindex $words 1]
    if {[regexp {^0[xX]([0-9a-fA-F]{1,2})$} $text -> digits]} {
      set value [scan $digits %x]
    } elseif {[regexp {^[0-9]{1,3}$} $text] && [scan $text %d] <= 255} {
      set value [scan $text %d]
    } else {
      stop "$eco_file line $number: revision $text is not a byte"
    }
    set words [list revision $value]
    if {[incr revisions] > 1} {
      stop "$eco_file line $number: second revision line"
    }
  }
  lappend edits [list $number {*}$words]
}
close $channel
if {[llength $edits] == 0} {
  stop "$eco_file holds no edits"
}
report_line $summary "edit list" $eco_file
report_line $summary "base layout" $base_dir/final.odb

# ===========================================================================
# Base layout
# ===========================================================================

# Same views, constraints and layers as the route stage
set ::clock_tree_built 1
load_timing_views
read_db $base_dir/final.odb
read_sdc $sdc_file
source $rc_file
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Track adjustments of the route stage
foreach {layer adjustment} {met1 0.45 met2 0.35 met3 0.10 met4 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set before [placement_snapshot]
set wires_before [wire_prints]

# ===========================================================================
# Edits
# ===========================================================================

set touched [dict create]
set held {}
global_route -start_incremental

foreach edit $edits {
  set arguments [lassign $edit number keyword]
  set label "line $number: $keyword"
  switch $keyword {
    create_net {
      set name [lindex $arguments 0]
      if {[find_object Net $name] ne "NULL"} {
        stop "$label: net $name exists"
      }
      odb::dbNet_create $block $name
      report_line $summary $label $name
    }
    disconnect {
      lassign $arguments inst_name pin
      set inst [find_object Inst $inst_name]
      if {$inst eq "NULL"} {
        stop "$label: no instance $inst_name"
      }
      set iterm [find_pin $label $inst $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        stop "$label: [$inst getName]/$pin is open already"
      }
      touch $net
      release Inst $inst
      release Net $net
      $iterm disconnect
      report_line $summary $label "[$inst getName]/$pin from [$net getName]"
    }
    connect {
      lassign $arguments inst_name pin net_name
      set inst [find_object Inst $inst_name]
      if {$inst eq "NULL"} {
        stop "$label: no instance $inst_name"
      }
      set iterm [find_pin $label $inst $pin]
      set net [signal_net $label $net_name]
      set old [$iterm getNet]
      set text "[$inst getName]/$pin to [$net getName]"
      if {$old eq $net} {
        stop "$label: $text already"
      }
      release Inst $inst
      release Net $net
      if {$old ne "NULL"} {
        touch $old
        release Net $old
        $iterm disconnect
        append text " (from [$old getName])"
      }
      $iterm connect $net
      touch $net
      report_line $summary $label $text
    }
    revision {
      set value [lindex $arguments 0]
      set current 0
      set changes {}
      for {set bit 0} {$bit < 8} {incr bit} {
        set tie_name "u_ahb_regs.u_revision.g_bit\[$bit\].u_tie"
        set tie [find_object Inst $tie_name]
        if {$tie eq "NULL"} {
          stop "$label: no revision tie $tie_name"
        }
        set outputs [dict create]
        foreach output {HI LO} {
          set iterm [$tie findITerm $output]
          if {$iterm eq "NULL"} {
            stop "$label: [$tie getName] ([[$tie getMaster] getName]) has no $output output"
          }
          set net [$iterm getNet]
          set loads {}
          if {$net ne "NULL"} {
            if {[llength [$net getBTerms]] > 0} {
              stop "$label: [$net getName] of [$tie getName] drives a port"
            }
            foreach load [$net getITerms] {
              if {[$load getInst] ne $tie} {
                lappend loads $load
              }
            }
          }
          dict set outputs $output [list $iterm $net $loads]
        }
        set high_loads [llength [lindex [dict get $outputs HI] 2]]
        set low_loads  [llength [lindex [dict get $outputs LO] 2]]
        if {($high_loads > 0) == ($low_loads > 0)} {
          stop "$label: bit $bit has $high_loads load(s) on HI and $low_loads on LO"
        }
        set current [expr {$current | (($high_loads > 0) << $bit)}]
        if {($high_loads > 0) != (($value >> $bit) & 1)} {
          lappend changes $bit $tie $outputs
        }
      }

      # The loads go over to the other output. The output that they leave
      # keeps its net, now without loads, so that an edit back to the old
      # value gives the base netlist again.
      foreach {bit tie outputs} $changes {
        lassign [expr {($value >> $bit) & 1 ? {LO HI} : {HI LO}}] from to
        lassign [dict get $outputs $from] - from_net loads
        lassign [dict get $outputs $to] to_iterm to_net
        release Inst $tie
        release Net $from_net
        if {$to_net eq "NULL"} {
          set net_name "[$tie getName]_[string tolower $to]"
          if {[find_object Net $net_name] ne "NULL"} {
            stop "$label: net $net_name exists"
          }
          set to_net [odb::dbNet_create $block $net_name]
          $to_iterm connect $to_net
          if {[list Net [$from_net getName]] in $held} {
            lappend held [list Net $net_name]
          }
        } else {
          release Net $to_net
        }
        foreach load $loads {
          release Inst [$load getInst]
          $load disconnect
          $load connect $to_net
        }
        touch $to_net
        touch $from_net
        report_line $summary "$label bit $bit" \
          "$from to $to, [llength $loads] load(s) to [$to_net getName]"
      }
      report_line $summary $label [format "0x%02x to 0x%02x" $current $value]
    }
  }
}

# ===========================================================================
# Edited nets
# ===========================================================================

# A net that the edits left without pins is removed, wire and all
set nets [dict create]
set removed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    lappend removed $name
    report_line $summary "net removed" $name
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1} {
    stop "net $name has $drivers drivers: [pins_of $net]"
  }
  if {$drivers == 0 && $loads > 0} {
    stop "net $name has loads and no driver: [pins_of $net]"
  }
  dict set nets $name $net
}

# ===========================================================================
# Routing
# ===========================================================================

# Only the wires of the edited nets go. The router may still move others
# to make way, which is counted below.
set routed 0
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    report_line $summary "net routed again" "$name ([pins_of $net])"
    incr routed
  } else {
    report_line $summary "net left with one pin, unwired" "$name ([pins_of $net])"
  }
}
report_line $summary "nets routed again" $routed

global_route -end_incremental

# The router cures antenna violations on its own, with metal bridges or
# with cells. A cell that it adds shows in the instance compare below and
# fails the stage.
set start [clock milliseconds]
set drc_file $report_dir/metal_eco_drc.rpt
detailed_route \
  -output_drc           $drc_file \
  -bottom_routing_layer met1 \
  -top_routing_layer    met4 \
  -verbose              1
report_line $summary "detailed route time (s)" [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]

set restored 0
foreach item $held {
  lassign $item kind name
  set object [$block find$kind $name]
  if {$object ne "NULL"} {
    $object setDoNotTouch 1
    incr restored
  }
}
report_line $summary "dont_touch lifted and set again" $restored

set failures {}
set router_violations [count_violations $drc_file]
report_line $summary "router violations" $router_violations
if {$router_violations > 0} {
  lappend failures "router violations"
}

# A metal-only ECO can place no antenna diode, so a violation here is cured
# only by another route or another edit
set antennas [check_antennas -report_file $report_dir/metal_eco_antenna.rpt]
report_line $summary "antenna violations (no diodes added)" $antennas
if {$antennas > 0} {
  lappend failures "antenna violations"
}

set final_drc_file $report_dir/metal_eco_final_drc.rpt
drt::check_drc -output_file $final_drc_file
set markers [count_violations $final_drc_file]
report_line $summary "design rule violations, whole layout" $markers
if {$markers > 0} {
  lappend failures "design rule violations"
}

set unrouted {}
dict for {name net} $nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
report_line $summary "edited nets without a wire" [llength $unrouted]
if {[llength $unrouted] > 0} {
  puts $summary "  [join $unrouted "\n  "]"
  lappend failures "unrouted nets"
}

# ===========================================================================
# Instances and wires against the base
# ===========================================================================

set after [placement_snapshot]
set differences {}
dict for {name values} $before {
  if {![dict exists $after $name]} {
    lappend differences "removed  $name"
  } elseif {[dict get $after $name] ne $values} {
    lappend differences "changed  $name  {$values} -> {[dict get $after $name]}"
  }
}
dict for {name values} $after {
  if {![dict exists $before $name]} {
    lappend differences "added    $name  {$values}"
  }
}
report_line $summary "instances compared" [dict size $before]
report_line $summary "instances added, removed or changed" [llength $differences]
if {[llength $differences] > 0} {
  puts $summary "  [join [lrange $differences 0 19] "\n  "]"
  lappend failures "instances changed"
}

set moved {}
set wires_after [wire_prints]
dict for {name print} $wires_before {
  if {![dict exists $nets $name] && $name ni $removed
      && (![dict exists $wires_after $name] || [dict get $wires_after $name] ne $print)} {
    lappend moved $name
  }
}
report_line $summary "other nets whose wires the router moved" [llength $moved]
if {[llength $moved] > 0} {
  puts $summary "  [join [lrange $moved 0 9] "\n  "]"
}

if {[llength $failures] > 0} {
  stop [join $failures ", "]
}

# ===========================================================================
# Staged layout
# ===========================================================================

# The layout waits in check/ with the nets that eco_check.tcl times, and
# make promotes it to final.odb and final.def once both corners pass
set check_dir $build_dir/check
file mkdir $check_dir
set channel [open $check_dir/nets.txt w]
foreach name [dict keys $nets] {
  puts $channel "edited $name"
}
foreach name $moved {
  puts $channel "moved $name"
}
close $channel
report_line $summary "nets for the slew, load and slack check" [expr {[dict size $nets] + [llength $moved]}]
puts $summary "PASS"
close $summary

write_db  $check_dir/final.odb
write_def $check_dir/final.def
