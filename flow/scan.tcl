# ---------------------------------------------------------------------------
# scan.tcl  Plain flip-flops swapped for their scan twins
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage 4_grid

set db    [ord::get_db]
set block [ord::get_db_block]

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  error "no port $scan_enable_port"
}
set enable_net [$enable_term getNet]

# ===========================================================================
# Swap
# ===========================================================================

# Each sky130 flop (df*, edf*) has a scan twin of the same name behind an
# "s", with the same pins plus SCD and SCE. The chains are stitched after
# global placement. Until then SCD reads the flop's own Q, which holds the
# flop in shift and gives the load that the chain will give.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$inst getName] ([$master getName])"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  set q_term [$scan_inst findITerm Q]
  set q_net  [$q_term getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block ${name}_scan_hold]
    $q_term connect $q_net
  }
  [$scan_inst findITerm SCD] connect $q_net
  [$scan_inst findITerm SCE] connect $enable_net

  dict incr swapped [$scan_master getName]
}

# ===========================================================================
# Clock gate test enables
# ===========================================================================

# Synthesis ties the test enable of the gates it infers. Every gate opens on
# scan_en, so that shift reaches every flop. Spare gates stay tied.
set gates_taken 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne $enable_net} {
    $sce disconnect
    $sce connect $enable_net
    incr gates_taken
  }
}

# ===========================================================================
# Reset bypass
# ===========================================================================

# In test mode the reset pin drives each synchronized reset directly, so
# that chain data shifted through a synchronizer never resets its domain
set mode_term [$block findBTerm $test_mode_port]
if {$mode_term eq "NULL"} {
  error "no port $test_mode_port"
}
set mode_net      [$mode_term getNet]
set bypass_master [$db findMaster $reset_bypass_cell]
set bypasses 0
foreach sync $reset_synchronizers {
  set second [lsearch -inline -all [lmap inst [$block getInsts] {$inst getName}] "$sync.second\$*"]
  if {[llength $second] != 1} {
    error "no single second stage in $sync: $second"
  }
  set flop    [$block findInst [lindex $second 0]]
  set out_net [[$flop findITerm Q] getNet]
  set pin_net [[$flop findITerm RESET_B] getNet]

  set reset_net [odb::dbNet_create $block $sync.reset_n]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $reset_net
    }
  }
  foreach bterm [$out_net getBTerms] {
    error "$sync drives port [$bterm getName] directly"
  }

  set mux [odb::dbInst_create $block $bypass_master $sync.test_bypass]
  [$mux findITerm A0] connect $out_net
  [$mux findITerm A1] connect $pin_net
  [$mux findITerm S]  connect $mode_net
  [$mux findITerm X]  connect $reset_net
  incr bypasses
}

global_connect

# ===========================================================================
# Checks
# ===========================================================================

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    incr plain
  }
}

file mkdir $build_dir/reports
set report [open $build_dir/reports/scan.rpt w]
set total 0
foreach master [lsort [dict keys $swapped]] {
  report_line $report $master [dict get $swapped $master]
  incr total [dict get $swapped $master]
}
report_line $report "scan flops" $total
report_line $report "plain flops left" $plain
report_line $report "loads on $scan_enable_port" [llength [$enable_net getITerms]]
report_line $report "clock gates taken to $scan_enable_port" $gates_taken
report_line $report "reset bypasses" $bypasses
close $report

set open_gates 0
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
      && [[$inst findITerm SCE] getNet] ne $enable_net} {
    incr open_gates
  }
}
if {$open_gates > 0 || $bypasses != [llength $reset_synchronizers]} {
  error "$open_gates clock gates without $scan_enable_port, $bypasses reset bypasses"
}

if {$total == 0 || $plain > 0} {
  error "scan swap left $plain plain flops and made $total scan flops"
}

save_stage 5_scan
