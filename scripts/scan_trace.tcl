# ---------------------------------------------------------------------------
# scan_trace.tcl  Scan chains traced from a routed layout
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl
source scripts/read_layout.tcl

set scan_db $build_dir/final.odb
if {[info exists ::env(SCAN_DB)]} {
  set scan_db $::env(SCAN_DB)
}
if {![info exists ::env(SCAN_CHAINS_OUT)] || $::env(SCAN_CHAINS_OUT) eq ""} {
  puts "SCAN TRACE FAIL: SCAN_CHAINS_OUT is not set"
  exit 1
}
set chains_file $::env(SCAN_CHAINS_OUT)
set report_file [file rootname $chains_file].rpt

# A chain file from an earlier run must never stand beside a failed trace
file mkdir [file dirname $chains_file]
file delete -force $chains_file $report_file
set block [read_layout $scan_db "SCAN TRACE"]

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# ===========================================================================
# Cells and nets
# ===========================================================================

# Domain roots, as in the stitch stage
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

# Buffers and inverters that a trace passes, as input pin and inversion.
# The shift repair buffers scan_en with inverter pairs as well as buffers.
proc pass_through {master} {
  if {[regexp {__(buf|bufbuf|clkbuf|dlygate\w+|dlymetal\w+|clkdlybuf\w+)_\d+$} $master]} {
    return {A 0}
  }
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $master]} {
    return {A 1}
  }
  return ""
}

proc is_register {inst} {
  expr {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
        && [$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}
}

proc is_latch {inst} {
  regexp {__dlx\w+_\d+$} [[$inst getMaster] getName]
}

proc pin_name {iterm} {
  return "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
}

# Source of a net through buffers and inverters, as a list of kind (port,
# pin, open or deep), the port name or driving pin, the inversion on the
# way and the last net
set trace_depth 200
proc net_source {net} {
  set inverted 0
  for {set depth 0} {$depth < $::trace_depth} {incr depth} {
    if {$net eq "NULL"} {
      return [list open "" $inverted ""]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inverted [$net getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list open "" $inverted [$net getName]]
    }
    set pass [pass_through [[[$driver getInst] getMaster] getName]]
    if {$pass eq ""} {
      return [list pin $driver $inverted [$net getName]]
    }
    lassign $pass input inverting
    set inverted [expr {$inverted ^ $inverting}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return [list deep "" $inverted [$net getName]]
}

proc describe_source {source} {
  lassign $source kind object inverted net
  switch $kind {
    port  { return "port $object" }
    pin   { return "[pin_name $object] ([[[$object getInst] getMaster] getName])" }
    open  { return [expr {$net eq "" ? "no net" : "net $net, which has no driver"}] }
    deep  { return "net $net, over $::trace_depth buffers deep" }
  }
}

# Domain and inversion of a clock net, or the cell where the trace stopped
set clock_cache [dict create]
proc clock_domain {net} {
  global clock_cache root_domain
  if {$net eq "NULL"} {
    return [list "" "no clock net"]
  }
  set key [$net getName]
  if {[dict exists $clock_cache $key]} {
    return [dict get $clock_cache $key]
  }
  set inverted 0
  set result [list "" "a clock net $::trace_depth cells deep"]
  for {set depth 0} {$depth < $::trace_depth} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set result [list "" "clock net [$net getName] without a driver"]
      break
    }
    set name   [plain_name $driver]
    set master [[$driver getMaster] getName]
    if {[dict exists $root_domain $name]} {
      set result [list [dict get $root_domain $name] $inverted]
      break
    }
    set pass [pass_through $master]
    if {$pass ne ""} {
      lassign $pass input inverting
      set inverted [expr {$inverted ^ $inverting}]
    } elseif {[regexp {__s?dlclkp_\d+$} $master]} {
      set input CLK
    } else {
      set result [list "" "$name ($master)"]
      break
    }
    set net [[$driver findITerm $input] getNet]
    if {$net eq "NULL"} {
      set result [list "" "$name/$input, which is open"]
      break
    }
  }
  dict set clock_cache $key $result
  return $result
}

# Domain and edge of a chain element
proc element_timing {inst kind} {
  if {$kind eq "flop"} {
    set pins {CLK 0 CLK_N 1}
  } else {
    set pins {GATE_N 0 GATE 0}
  }
  foreach {pin falling} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    lassign [clock_domain [$iterm getNet]] domain detail
    if {$domain eq ""} {
      fault "[plain_name $inst]/$pin: clock from $detail, not from a test mux"
      return {? ?}
    }
    if {$kind ne "flop"} {
      return [list $domain -]
    }
    return [list $domain [expr {($falling ^ $detail) ? "fall" : "rise"}]]
  }
  fault "[plain_name $inst]: no clock pin"
  return {? ?}
}

# ===========================================================================
# Chains
# ===========================================================================

# Each chain is walked back from its scan_out port, register by register
# through SCD and lockup latch by latch through D, until scan_in
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    dict set registers [plain_name $inst] $inst
  }
}
if {[dict size $registers] == 0} {
  fault "no scan registers in $scan_db"
}

set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  fault "no scan_out ports in $scan_db"
}

set on_chain [dict create]
set chains   [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  if {[$block findBTerm $scan_in] eq "NULL"} {
    fault "chain $chain: no port $scan_in"
  }

  set elements {}
  set here     "scan_out\[$chain\]"
  set source   [net_source [[$block findBTerm $here] getNet]]
  while {1} {
    lassign $source kind object inverted
    if {$inverted} {
      fault "chain $chain: the path into $here inverts"
    }
    if {$kind eq "port" && $object eq $scan_in} {
      break
    }
    set element ""
    if {$kind eq "pin"} {
      set inst [$object getInst]
      set pin  [[$object getMTerm] getName]
      if {$pin eq "Q" && [is_register $inst]} {
        set element flop
        set next SCD
      } elseif {$pin eq "Q" && [is_latch $inst]} {
        set element lockup
        set next D
      }
    }
    if {$element eq ""} {
      fault "chain $chain does not reach scan_out\[$chain\] from $scan_in: $here comes from\
        [describe_source $source], not from a scan register, a lockup latch or $scan_in"
      break
    }
    set name [plain_name $inst]
    if {[dict exists $on_chain $name]} {
      set other [dict get $on_chain $name]
      if {$other == $chain} {
        fault "chain $chain: loop through $name, whose Q comes back to $here"
      } else {
        fault "chain $chain: $name is on chain $other as well, at $here"
      }
      break
    }
    dict set on_chain $name $chain
    lappend elements [list $element $inst]
    set here "$name/$next"
    set source [net_source [[$inst findITerm $next] getNet]]
  }
  dict set chains $chain [lreverse $elements]
}

# ===========================================================================
# Scan enable
# ===========================================================================

# Every register on a chain takes SCE from scan_en, through buffers or
# inverter pairs
set enable_cache [dict create]
set wrong_enable 0
dict for {name inst} $registers {
  if {![dict exists $on_chain $name]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  set key [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {![dict exists $enable_cache $key]} {
    dict set enable_cache $key [net_source $net]
  }
  set source [dict get $enable_cache $key]
  lassign $source kind object inverted
  if {$kind ne "port" || $object ne $scan_enable_port || $inverted} {
    incr wrong_enable
    set text [describe_source $source]
    if {$inverted} {
      append text ", inverted"
    }
    fault "$name/SCE comes from $text, not from $scan_enable_port"
  }
}

# ===========================================================================
# Registers on no chain
# ===========================================================================

# A register on no chain may stand unused, with D on a tie and Q open, as
# a spare does. One that takes its SCD from a chain is a branch, or part
# of a loop that no port reaches.
set branches [dict create]
set unused   {}
dict for {name inst} $registers {
  if {[dict exists $on_chain $name]} {
    continue
  }
  lassign [net_source [[$inst findITerm SCD] getNet]] kind object
  if {$kind eq "port" && [string match scan_in* $object]} {
    dict set branches $name $object
    continue
  }
  if {$kind eq "pin" && [[$object getMTerm] getName] eq "Q"
      && ([is_register [$object getInst]] || [is_latch [$object getInst]])} {
    dict set branches $name [plain_name [$object getInst]]
    continue
  }

  set uses {}
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net   [$iterm getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 0} {
      lappend uses "$pin drives $loads pin(s) on [$net getName]"
    }
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net ne "NULL"} {
    lassign [net_source $d_net] kind object
    if {$kind ne "pin" || ![string match sky130_fd_sc_hd__conb_* [[[$object getInst] getMaster] getName]]} {
      lappend uses "D is on [$d_net getName]"
    }
  }
  if {[llength $uses] > 0} {
    fault "$name is on no chain, but in use: [join $uses {, }]"
  } else {
    lappend unused $name
  }
}

# Branches whose SCD sources lead back to themselves form a loop
set reported [dict create]
dict for {name source} $branches {
  if {[dict exists $reported $name]} {
    continue
  }
  set path [list $name]
  set next $source
  while {[dict exists $branches $next] && $next ni $path && ![dict exists $reported $next]} {
    lappend path $next
    set next [dict get $branches $next]
  }
  if {$next in $path} {
    set loop [lrange $path [lsearch -exact $path $next] end]
    fault "loop of [llength $loop] register(s) on no chain, through $next"
    foreach member $loop {
      dict set reported $member 1
    }
  }
}

# Other branches are reported once for each open end, a register that no
# other branch takes SCD from, with the run of registers ahead of it
set feeds [dict create]
dict for {name source} $branches {
  dict set feeds $source 1
}
dict for {name source} $branches {
  if {[dict exists $reported $name] || [dict exists $feeds $name]} {
    continue
  }
  set count 1
  set head  $source
  while {[dict exists $branches $head] && ![dict exists $reported $head] && $count <= [dict size $branches]} {
    incr count
    set head [dict get $branches $head]
  }
  fault "$count register(s) stitched after $head, up to $name, reach no scan_out"
}

# ===========================================================================
# Chain file
# ===========================================================================

# A chain's length is its count of rising-edge flops, because falling-edge
# flops and lockups add no shift cycle
set summary   {}
set order     {}
set crossings {}
dict for {chain elements} $chains {
  set length    0
  set lockups   0
  set domains   {}
  set position  0
  set previous  ""
  foreach item $elements {
    lassign $item kind inst
    lassign [element_timing $inst $kind] domain edge
    set name [plain_name $inst]
    lappend order [list $chain $position $kind $edge $domain $name]
    incr position
    if {$kind eq "lockup"} {
      incr lockups
    } else {
      if {$edge eq "rise"} {
        incr length
      }
      if {[lindex $domains end] ne $domain} {
        if {$previous ne ""} {
          lassign $previous from_domain from_kind from_name from_edge
          set held [expr {$from_kind eq "lockup" ? $from_name : ($from_edge eq "fall" ? "falling edge" : "none")}]
          lappend crossings [list $chain [lindex $domains end] $domain $held $name]
        }
        lappend domains $domain
      }
    }
    set previous [list $domain $kind $name $edge]
  }
  set first [expr {[llength $elements] ? [plain_name [lindex $elements 0 1]] : "-"}]
  set last  [expr {[llength $elements] ? [plain_name [lindex $elements end 1]] : "-"}]
  lappend summary [list $chain $length $lockups [join $domains ,] $first $last]
}

# ===========================================================================
# Report
# ===========================================================================

set report [open $report_file w]
puts $report "# Written by scripts/scan_trace.tcl from $scan_db"
puts $report [format "%-6s %7s %8s  %-14s %s" chain length lockups domains "first and last register"]
foreach row $summary {
  lassign $row chain length lockups domains first last
  puts $report [format "%-6d %7d %8d  %-14s %s" $chain $length $lockups $domains $first]
  puts $report [format "%-6s %7s %8s  %-14s %s" "" "" "" "" $last]
}
puts $report ""
puts $report [format "%-6s %-5s %-5s %-18s %s" chain from to "held by" "first register after"]
foreach crossing $crossings {
  lassign $crossing chain from to held after
  puts $report [format "%-6d %-5s %-5s %-18s %s" $chain $from $to $held $after]
}
puts $report ""
report_line $report "scan registers"                  [dict size $registers]
report_line $report "scan registers on a chain"       [llength [lsearch -all -index 2 $order flop]]
report_line $report "scan registers unused, no chain" [llength $unused]
report_line $report "lockup latches"                  [llength [lsearch -all -index 2 $order lockup]]
report_line $report "registers with SCE off scan_en"  $wrong_enable
report_line $report "faults"                          [llength $faults]
foreach text $faults {
  puts $report "FAIL  $text"
  puts "FAIL  $text"
}

if {[llength $faults] > 0} {
  puts $report "SCAN TRACE FAIL: [llength $faults] faults"
  puts "SCAN TRACE FAIL: [llength $faults] faults"
  close $report
  exit 1
}

set channel [open $chains_file.new w]
puts $channel "# chain position element edge domain cell"
foreach row $summary {
  lassign $row chain length lockups domains
  puts $channel "chain $chain length $length lockups $lockups domains $domains"
}
foreach row $order {
  puts $channel [join $row " "]
}
close $channel
file rename -force $chains_file.new $chains_file

puts $report "SCAN TRACE PASS"
puts "SCAN TRACE PASS"
close $report
exit 0
