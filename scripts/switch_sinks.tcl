# ---------------------------------------------------------------------------
# switch_sinks.tcl  Westmost and eastmost registers on the core tree
# ---------------------------------------------------------------------------

source flow/common.tcl

set layout     $::env(SINKS_DB)
set sinks_file $::env(SINKS_FILE)
set tree_root  u_clock_root.u_core_test_mux.u_nand_out

read_db $layout
set block [ord::get_db_block]

# ===========================================================================
# Core tree
# ===========================================================================

# Only buffers and inverters are followed from the core test mux, where
# the tree starts. A clock gate ends its branch, because the gated branches
# are closed while the pipeline is idle and would show no pulse in the
# switch test.
set tree_cells {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkinv_*
                sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__clkdlybuf4s*}
set flop_cells {sky130_fd_sc_hd__df* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set root [$block findInst $tree_root]
if {$root eq "NULL"} {
  error "no $tree_root in $layout"
}

set sinks  {}
set others 0
set front  [list [list [output_net $root] 0]]
set seen   [dict create]
while {[llength $front] > 0} {
  lassign [lindex $front 0] net depth
  set front [lrange $front 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[matches $master $flop_cells] && $pin in {CLK CLK_N}} {
      lappend sinks [list $inst $pin [expr {$depth + 1}]]
    } elseif {[matches $master $tree_cells]} {
      lappend front [list [output_net $inst] [expr {$depth + 1}]]
    } else {
      incr others
    }
  }
}
if {[llength $sinks] == 0} {
  error "no register found on the core tree"
}
foreach sink $sinks {
  if {![[lindex $sink 0] isPlaced]} {
    error "[plain_name [lindex $sink 0]] is not placed"
  }
}

# ===========================================================================
# Strip ends
# ===========================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set west [lindex $sinks 0]
set east [lindex $sinks 0]
foreach sink $sinks {
  set x [lindex [centre [lindex $sink 0]] 0]
  if {$x < [lindex [centre [lindex $west 0]] 0]} {
    set west $sink
  }
  if {$x > [lindex [centre [lindex $east 0]] 0]} {
    set east $sink
  }
}

set out [open $sinks_file w]
puts $out "sinks [llength $sinks] registers on the ungated tree, $others other loads"
foreach {side sink} [list west $west east $east] {
  lassign $sink inst pin depth
  lassign [centre $inst] x y
  set line [format "%s %s %s %s at (%.2f, %.2f) um, %d tree stages" $side [plain_name $inst] $pin \
              [[$inst getMaster] getName] $x $y [expr {$depth - 1}]]
  puts $out $line
  puts $line
}
close $out
