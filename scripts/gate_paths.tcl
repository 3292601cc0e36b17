# ---------------------------------------------------------------------------
# gate_paths.tcl  Enable paths into the clock gates of the routed layout
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set final_db   $build_dir/final.odb
set report_dir $build_dir/reports
set modes      {hf lf}
set corners    {slow fast}

# Slack that every enable must keep, in ns. A large margin shows the check
# failing.
set margin 0.0
if {[info exists ::env(GATE_MARGIN)]} {
  set margin $::env(GATE_MARGIN)
}

# ===========================================================================
# One mode and corner
# ===========================================================================

# Each mode and corner is timed in a session of its own, so that the fast
# corner never takes the slow delays
if {[info exists ::env(GATE_MODE)]} {
  set mode   $::env(GATE_MODE)
  set corner $::env(GATE_CORNER)

  set fast_lib [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
  read_liberty [expr {$corner eq "fast" ? $fast_lib : $slow_lib}]
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_db $final_db
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/spef/$corner.spef

  # Gate inputs of every clock gate in use; spare gates are tied off
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/GATE]
    }
  }
  if {[llength $pins] == 0} {
    error "no clock gates in $final_db"
  }

  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "mode $mode, corner $corner: no $check path to a clock gate"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    puts [format "gate_path %s %s %s %.4f %d %s %s" $mode $corner $check [get_property $worst slack] \
      [llength $paths] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
  puts "gate_count $mode $corner [llength $pins]"
  exit 0
}

# ===========================================================================
# All modes and corners
# ===========================================================================

file mkdir $report_dir
file delete $report_dir/gate_paths.rpt
foreach input [list $final_db $build_dir/spef/slow.spef $build_dir/spef/fast.spef] {
  if {![file isfile $input]} {
    error "missing $input"
  }
}

set rows {}
set failures 0
foreach mode $modes {
  foreach corner $corners {
    set log $report_dir/gate_paths_${mode}_$corner.log
    set ::env(GATE_MODE)   $mode
    set ::env(GATE_CORNER) $corner
    set failed [catch {exec [info nameofexecutable] -exit -no_init -no_splash \
      -threads [ord::thread_count] [info script] >& $log}]
    unset ::env(GATE_MODE) ::env(GATE_CORNER)
    set channel [open $log r]
    set text [string trim [read $channel]]
    close $channel
    if {$failed} {
      error "mode $mode, corner $corner could not be timed ([lindex [split $text "\n"] end]), see $log"
    }

    set found 0
    foreach line [split $text "\n"] {
      if {[string match "gate_path *" $line]} {
        lassign [lrange $line 1 end] row_mode row_corner check slack count from to
        set result [expr {$slack >= $margin ? "pass" : "FAIL"}]
        if {$result eq "FAIL"} {
          incr failures
        }
        lappend rows [list $row_mode $row_corner $check $slack $count $result $from $to]
        incr found
      }
    }
    if {$found != 2} {
      error "mode $mode, corner $corner: $found of 2 figures, see $log"
    }
  }
}

set channel [open $report_dir/gate_paths.rpt w]
puts $channel [format "%-5s %-6s %-6s %10s %7s %-6s %s" mode corner check "slack (ns)" gates result "worst path"]
foreach row $rows {
  lassign $row mode corner check slack count result from to
  puts $channel [format "%-5s %-6s %-6s %10.3f %7d %-6s %s -> %s" $mode $corner $check $slack $count $result $from $to]
}
puts $channel ""
puts $channel "margin (ns): $margin"
puts $channel "corners: slow [file tail $slow_lib], fast sky130_fd_sc_hd__ff_n40C_1v95.lib, extracted parasitics"
puts $channel "database: $final_db"
puts $channel [expr {$failures == 0 ? "GATE PATHS PASS" : "GATE PATHS FAIL: $failures of [llength $rows] below the margin"}]
close $channel

if {$failures > 0} {
  error "$failures gate path figures below $margin ns"
}
