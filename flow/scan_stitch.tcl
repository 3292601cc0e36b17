# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage 6_global

set db    [ord::get_db]
set block [ord::get_db_block]

# Net procedures
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ===========================================================================
# Clock domains
# ===========================================================================

# Every root carries scan_clk in test mode, each through its own test mux.
# Along a chain the domains follow in this order, so the small ones lead
# and the core, where present, ends the chain.
set domain_roots {
  hf   u_clock_root.u_hf_test_mux.u_nand_out
  lf   u_clock_root.u_lf_test_mux.u_nand_out
  bus  u_clock_root.u_bus_test_mux.u_nand_out
  core u_clock_root.u_core_test_mux.u_nand_out
}
set root_domain [dict create]
foreach {domain root} $domain_roots {
  dict set root_domain $root $domain
}

# Domain and inversion of a clock net
set clock_sources [dict create]
proc clock_source {net} {
  global clock_sources root_domain
  set key [$net getName]
  if {[dict exists $clock_sources $key]} {
    return [dict get $clock_sources $key]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "clock net $key has no driving cell"
  }
  set inst   [$driver getInst]
  set name   [plain_name $inst]
  set master [[$inst getMaster] getName]
  if {[dict exists $root_domain $name]} {
    set source [list [dict get $root_domain $name] 0]
  } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
    lassign [clock_source [[$inst findITerm A] getNet]] domain inverted
    set source [list $domain [expr {!$inverted}]]
  } elseif {[regexp {__(buf|clkbuf|clkdlybuf\w+|dlygate\w+|dlymetal\w+)_\d+$} $master]} {
    set source [clock_source [[$inst findITerm A] getNet]]
  } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
    set source [clock_source [[$inst findITerm CLK] getNet]]
  } else {
    error "clock net $key comes from $name ($master), not from a test mux"
  }
  dict set clock_sources $key $source
  return $source
}

# ===========================================================================
# Scan flops
# ===========================================================================

# Place, domain, edge and clock of each flop
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    continue
  }

  # Spare flops stay out of the chains, with their scan pins tied
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling   0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling   1
  }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
    error "[plain_name $inst] has no clock net or no Q pin"
  }
  lassign [clock_source [$clock_pin getNet]] domain inverted
  lassign [centre_of $inst] x y
  dict set flops [plain_name $inst] [dict create inst $inst x $x y $y domain $domain \
    edge [expr {($falling ^ $inverted) ? "fall" : "rise"}] clock [$clock_pin getNet]]
}
set flop_total [dict size $flops]

# A synchronizer's first stage is followed by its own second stage, the
# flop whose D it drives, so no chain ends on a first stage and a first
# stage feeds nothing else. Placement may have put a buffer or an
# inverter pair between the two.
set seconds [dict create]
set units {}
foreach name [dict keys $flops] {
  if {![regexp {\.first(\[\d+\])?\$} $name]} {
    continue
  }
  set second ""
  set nets [list [[[dict get $flops $name inst] findITerm Q] getNet]]
  while {[llength $nets] > 0 && $second eq ""} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "D" && [dict exists $flops [plain_name $load]]} {
        set second [plain_name $load]
      } elseif {$pin eq "A" && [regexp {__(?:clk)?(buf|inv)_\d+$} [[$load getMaster] getName] -> kind]} {
        lappend nets [[$load findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
      }
    }
  }
  if {$second eq "" || [dict get $flops $second domain] ne [dict get $flops $name domain]} {
    error "first stage $name drives no second stage in its own domain"
  }
  dict set seconds $second $name
  lappend units [list $name $second]
}
# Other flops
foreach name [dict keys $flops] {
  if {![dict exists $seconds $name] && ![regexp {\.first(\[\d+\])?\$} $name]} {
    lappend units [list $name]
  }
}

# A falling-edge flop must follow a rising-edge flop of its own domain,
# where it takes the bit half a cycle later and adds no shift cycle.
foreach unit $units {
  set previous ""
  foreach name $unit {
    if {[dict get $flops $name edge] eq "fall" && ($previous eq "" || [dict get $flops $previous edge] ne "rise")} {
      error "falling-edge flop $name has no rising-edge flop of its domain ahead of it"
    }
    set previous $name
  }
}

# ===========================================================================
# Slices and order
# ===========================================================================

# The die is cut into slices of equal flop count along its length. Each
# slice is walked in rows, east to west and back, with an even number of
# rows so that the chain starts and ends on the east side, where the scan
# ports are. Rows about 20 um high gave the shortest chains, 222 mm in all
# against 237 mm at 30 um and 241 mm at 10 um.
set chain_count 8
set row_target  20.0

# Slices by x
set placed {}
foreach unit $units {
  set lead [dict get $flops [lindex $unit 0]]
  lappend placed [list [dict get $lead x] [dict get $lead y] [dict get $lead domain] $unit]
}
set placed [lsort -real -index 0 $placed]

set count 0
foreach item $placed {
  set chain [expr {min($chain_count - 1, $count * $chain_count / $flop_total)}]
  lappend slice($chain) $item
  incr count [llength [lindex $item 3]]
}

# The reference branch flops (hf, lf) hand over to the bus domain, whose
# flops run on hclk in every functional mode. Straight into the core, the
# scan path from a falling reference edge to the core clock of the other
# mode would be timed as one of a few picoseconds. Branch flops in a slice
# without bus flops go to the nearest slice that has them.
proc slice_has {chain domain} {
  global slice
  return [expr {[lsearch -exact -index 2 $slice($chain) $domain] >= 0}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[slice_has $chain bus]} {
    continue
  }
  set branch [lmap item $slice($chain) {expr {[lindex $item 2] in {hf lf} ? $item : [continue]}}]
  if {[llength $branch] == 0} {
    continue
  }
  set target ""
  for {set step 1} {$step < $chain_count && $target eq ""} {incr step} {
    foreach other [list [expr {$chain - $step}] [expr {$chain + $step}]] {
      if {$other >= 0 && $other < $chain_count && [slice_has $other bus]} {
        set target $other
        break
      }
    }
  }
  if {$target eq ""} {
    error "no slice with bus flops for the branch flops of slice $chain"
  }
  set slice($chain) [lmap item $slice($chain) {expr {[lindex $item 2] in {hf lf} ? [continue] : $item}}]
  lappend slice($target) {*}$branch
}

# Walk within each slice
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ys [lsort -real [lmap item $slice($chain) {lindex $item 1}]]
  set bottom [lindex $ys 0]
  set span   [expr {[lindex $ys end] - $bottom + 0.01}]
  set rows   [expr {2 * max(1, round($span / (2.0 * $row_target)))}]
  set height [expr {$span / $rows}]

  set keyed {}
  foreach item $slice($chain) {
    lassign $item x y
    set row [expr {min($rows - 1, int(($y - $bottom) / $height))}]
    lappend keyed [list [expr {$row * 1e7 + ($row % 2 ? $x : -$x)}] {*}$item]
  }
  set keyed [lsort -real -index 0 $keyed]

  # Domain blocks
  set blocks {}
  foreach {domain root} $domain_roots {
    set block_flops {}
    foreach item $keyed {
      if {[lindex $item 3] eq $domain} {
        lappend block_flops {*}[lindex $item 4]
      }
    }
    if {[llength $block_flops] > 0} {
      lappend blocks $domain $block_flops
    }
  }
  lappend chains $blocks
}

# ===========================================================================
# Stitch
# ===========================================================================

# Removes a net without loads and its buffers or tie, upstream
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      return
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {__(buf|clkbuf|inv|clkinv|conb)_\d+$} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && $iterm ne $driver && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded $input
  }
}

# Placeholder SCD nets of the swap
set released [dict create]
dict for {name flop} $flops {
  set pin [[dict get $flop inst] findITerm SCD]
  if {[$pin getNet] ne "NULL"} {
    dict set released [[$pin getNet] getName] 1
    $pin disconnect
  }
}

# Chain cells
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set output_master [$db findMaster sky130_fd_sc_hd__buf_2]

set order     {}
set summary   {}
set crossings {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_term  [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "no port scan_in\[$chain\] or scan_out\[$chain\]"
  }
  set source   [$in_term getNet]
  set pin_box  [[lindex [$in_term getBPins] 0] getBBox]
  set sx       [um [$pin_box xCenter]]
  set sy       [um [$pin_box yCenter]]
  set wire     0.0
  set length   0
  set lockups  0
  set launch   ""
  set domains  {}
  set position -1

  foreach {domain names} [lindex $chains $chain] {
    # At each change of domain a lockup latch, open while the launching
    # clock is low, holds the bit across the next rising edge. A falling-
    # edge flop that ends a domain holds it by itself and gets no latch,
    # which would be open when the bit arrives and borrow in the
    # functional modes.
    if {$launch ne "" && [dict get $launch edge] eq "fall"} {
      lappend crossings [list $chain [dict get $launch domain] $domain [plain_name [dict get $launch inst]] none]
    } elseif {$launch ne ""} {
      if {[lindex [clock_source [dict get $launch clock]] 1]} {
        error "lockup after [plain_name [dict get $launch inst]] would take an inverted clock"
      }
      set name  "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set net   [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D]      connect $source
      [$latch findITerm GATE_N] connect [dict get $launch clock]
      [$latch findITerm Q]      connect $net
      $latch setLocation {*}[[dict get $launch inst] getLocation]
      $latch setPlacementStatus PLACED
      $latch setDoNotTouch 1
      lappend order [list $chain [incr position] lockup - [dict get $launch domain] $name]
      lappend crossings [list $chain [dict get $launch domain] $domain [plain_name [dict get $launch inst]] $name]
      set source $net
      incr lockups
    }
    lappend domains $domain

    # Flops of the domain
    foreach name $names {
      set flop [dict get $flops $name]
      set inst [dict get $flop inst]
      [$inst findITerm SCD] connect $source
      set source [[$inst findITerm Q] getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $source
      }
      set x [dict get $flop x]
      set y [dict get $flop y]
      set wire [expr {$wire + abs($x - $sx) + abs($y - $sy)}]
      set sx $x
      set sy $y
      if {[dict get $flop edge] eq "rise"} {
        incr length
      }
      lappend order [list $chain [incr position] flop [dict get $flop edge] $domain $name]
      set launch $flop
    }
  }

  # Port buffer in place of the tie
  set port_net [$out_term getNet]
  set driver   [driver_of $port_net]
  if {$driver ne ""} {
    set old_net [odb::dbNet_create $block "scan_out_released_$chain"]
    $driver disconnect
    $driver connect $old_net
    remove_unloaded $old_net
  }
  set buffer [odb::dbInst_create $block $output_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $port_net
  $buffer setLocation {*}[[dict get $launch inst] getLocation]
  $buffer setPlacementStatus PLACED
  set pin_box [[lindex [$out_term getBPins] 0] getBBox]
  set wire [expr {$wire + abs([um [$pin_box xCenter]] - $sx) + abs([um [$pin_box yCenter]] - $sy)}]

  set last [plain_name [dict get $launch inst]]
  if {[regexp {\.first(\[\d+\])?\$} $last]} {
    error "chain $chain ends on the synchronizer first stage $last"
  }
  set xs [lmap item $slice($chain) {lindex $item 0}]
  lappend summary [list $chain $length $lockups [join $domains ,] $wire $last \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# A released net can go with the cells of another, so each is found again
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
global_connect

# ===========================================================================
# Repair
# ===========================================================================

# scan_en and scan_in are held at 0 in the functional modes, and the
# repair leaves such nets unbuffered. Both are released around it, and
# ahead of the wire estimate, which gives a constant net no wire.
set held_ports [get_ports [list $scan_enable_port {scan_in[*]}]]
unset_case_analysis $held_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $held_ports

# ===========================================================================
# Report
# ===========================================================================

set report_dir $build_dir/reports
file mkdir $report_dir

# Flops on a chain
set stitched 0
set unstitched {}
dict for {name flop} $flops {
  set net [[[dict get $flop inst] findITerm SCD] getNet]
  if {$net eq "NULL"} {
    lappend unstitched $name
  } else {
    incr stitched
  }
}

# Chain table
set lines [list [format "%-6s %7s %8s  %-12s %17s %10s  %s" \
  chain length lockups domains "x range (um)" "wire (um)" "last flop"]]
foreach row $summary {
  lassign $row chain length lockups domains wire last west east
  lappend lines [format "%-6d %7d %8d  %-12s %8.0f to %5.0f %10.0f  %s" \
    $chain $length $lockups $domains $west $east $wire $last]
}
lappend lines "" [format "%-6s %-5s %-5s %-18s %s" chain from to latch "after flop"]
foreach crossing $crossings {
  lassign $crossing chain from to after latch
  lappend lines [format "%-6d %-5s %-5s %-18s %s" $chain $from $to $latch $after]
}
set report [open $report_dir/stitch.rpt w]
foreach line $lines {
  puts $report $line
  puts $line
}
puts $report ""
set lengths [lsort -integer [lmap row $summary {lindex $row 1}]]
set spread  [expr {([lindex $lengths end] - [lindex $lengths 0]) / double([lindex $lengths end])}]
report_line $report "scan flops"          $flop_total
report_line $report "scan flops stitched" $stitched
report_line $report "longest chain"       [lindex $lengths end]
report_line $report "shortest chain"      [lindex $lengths 0]
report_line $report "length spread"       [format %.4f $spread]
report_line $report "lockup latches"      [llength [lsearch -all -index 2 $order lockup]]
report_line $report "chain wire (um)"     [format %.0f [tcl::mathop::+ {*}[lmap row $summary {lindex $row 4}]]]
close $report

# Chain order for the shift simulation. A chain's length is its count of
# rising-edge flops, because falling-edge flops and lockups add no cycle.
set channel [open $report_dir/scan_chains.txt w]
puts $channel "# chain position element edge domain cell"
foreach row $summary {
  lassign $row chain length lockups domains
  puts $channel "chain $chain length $length lockups $lockups domains $domains"
}
foreach row $order {
  puts $channel [join $row " "]
}
close $channel

if {[llength $unstitched] > 0} {
  error "[llength $unstitched] scan flops left out of the chains, [lindex $unstitched 0] first"
}
if {$spread > 0.02} {
  error "chain lengths [lindex $lengths 0] to [lindex $lengths end] differ by more than 2%"
}

save_stage 6_stitch
