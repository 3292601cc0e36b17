# ---------------------------------------------------------------------------
# clock_report.tcl  Core clock insertion, skew and port register spread
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set clock_db   $build_dir/8_cts.odb
set report_dir $build_dir/reports
set modes      {hf lf}
set corners    {slow fast}
set fast_lib   [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {[info exists ::env(CLOCK_DB)]} {
  set clock_db $::env(CLOCK_DB)
}

# Extracted parasitics, one SPEF a corner; without them wires are estimated
set spef_dir ""
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
  set spef_dir $::env(CLOCK_SPEF_DIR)
}
file mkdir $report_dir

# Long-edge ports: sample input to the north, beam output to the south
set edge_inputs  {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid beam_ready}
set edge_outputs {s_axis_tready beam_data[*] beam_index[*] beam_valid}

# ===========================================================================
# One mode
# ===========================================================================

# Each mode and corner is read in a session of its own, started by the
# summary below
if {[info exists ::env(CLOCK_MODE)]} {
  set mode       $::env(CLOCK_MODE)
  set corner     $::env(CLOCK_CORNER)
  set core_clock core_$mode

  read_liberty [expr {$corner eq "fast" ? $fast_lib : $slow_lib}]
  foreach lib $sram_libs {
    read_liberty $lib
  }
  read_db $clock_db
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  source $rc_file
  set_propagated_clock [all_clocks]
  if {$spef_dir ne ""} {
    read_spef $spef_dir/$corner.spef
  } else {
    estimate_parasitics -placement
  }

  # Core sinks and their late arrival from the reference pin
  set arrivals [dict create]
  set fanout   [dict create]
  foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$core_clock in $clocks} {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
      dict incr fanout [get_full_name [get_nets -of_objects $pin]]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "mode $mode: no register is clocked by $core_clock"
  }

  # Without a tree the sinks hang on a few nets, which an ideal or
  # unpropagated clock would hide
  set widest [tcl::mathfunc::max {*}[dict values $fanout]]
  if {$widest > 200} {
    error "mode $mode: $widest core sinks on one clock net, so no tree is built"
  }

  set sorted  [lsort -real -stride 2 -index 1 $arrivals]
  set earliest [lindex $sorted 0]
  set latest   [lindex $sorted end-1]
  set first    [lindex $sorted 1]
  set last     [lindex $sorted end]
  if {$first <= 0.0} {
    error "mode $mode: the clock reaches $earliest at $first ns, so it is not propagated"
  }

  # Registers on the paths of the long-edge ports
  set port_pins {}
  set paths [find_timing_paths -from [get_ports $edge_inputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    lappend port_pins [get_property $path endpoint]
  }
  set paths [find_timing_paths -to [get_ports $edge_outputs] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 100000]
  foreach path $paths {
    lappend port_pins [get_property $path startpoint]
  }

  set port_arrivals [dict create]
  foreach port_pin $port_pins {
    foreach pin [get_pins -of_objects [get_cells -of_objects $port_pin]] {
      set name [get_full_name $pin]
      if {[dict exists $arrivals $name]} {
        dict set port_arrivals $name [dict get $arrivals $name]
      }
    }
  }
  if {[dict size $port_arrivals] == 0} {
    error "mode $mode: no core register found on the long-edge port paths"
  }
  set total 0.0
  foreach {name arrival} $port_arrivals {
    set total [expr {$total + $arrival}]
  }
  set port_count [dict size $port_arrivals]
  set port_mean  [expr {$total / $port_count}]
  set port_spread 0.0
  set port_far    ""
  foreach {name arrival} $port_arrivals {
    if {abs($arrival - $port_mean) >= $port_spread} {
      set port_spread [expr {abs($arrival - $port_mean)}]
      set port_far    $name
    }
  }

  # Every sink with its arrival, latest first
  set channel [open $report_dir/clock_sinks_${mode}_$corner.rpt w]
  foreach {name arrival} [lsort -real -decreasing -stride 2 -index 1 $arrivals] {
    puts $channel [format "%8.3f  %s" $arrival $name]
  }
  close $channel

  puts [format "figures corner=%s mode=%s sinks=%d insertion_max=%.3f insertion_min=%.3f skew=%.3f ports=%d port_mean=%.3f port_spread=%.3f latest=%s earliest=%s port_far=%s" \
    $corner $mode [dict size $arrivals] $last $first [expr {$last - $first}] \
    $port_count $port_mean $port_spread $latest $earliest $port_far]
}

# ===========================================================================
# All modes
# ===========================================================================

if {![info exists ::env(CLOCK_MODE)]} {
  set limits {insertion_max 3.8 skew 0.6 port_spread 0.3}
  if {[info exists ::env(CLOCK_LIMITS)]} {
    lassign $::env(CLOCK_LIMITS) insertion skew spread
    set limits [list insertion_max $insertion skew $skew port_spread $spread]
  }

  set results [dict create]
  set cases {}
  foreach corner $corners {
    foreach mode $modes {
      lappend cases "$mode $corner"
    }
  }
  foreach case $cases {
    lassign $case mode corner
    set log $report_dir/clock_report_${mode}_$corner.log
    if {$spef_dir ne "" && ![file exists $spef_dir/$corner.spef]} {
      error "no parasitics $spef_dir/$corner.spef"
    }
    set ::env(CLOCK_MODE)   $mode
    set ::env(CLOCK_CORNER) $corner
    set failed [catch {exec [info nameofexecutable] -exit -no_init -no_splash [info script] >& $log}]
    unset ::env(CLOCK_MODE) ::env(CLOCK_CORNER)

    set channel [open $log r]
    set figures ""
    foreach line [split [read $channel] "\n"] {
      if {[string match "figures *" $line]} {
        set figures $line
      }
    }
    close $channel
    if {$failed || $figures eq ""} {
      error "mode $mode at $corner could not be measured, see $log"
    }
    foreach pair [lrange $figures 1 end] {
      lassign [split $pair =] key value
      dict set results $case $key $value
    }
  }

  set report [open $report_dir/clock_report.rpt w]
  set lines {}
  lappend lines [format "%-5s %-5s %6s %10s %10s %7s %6s %10s %10s  %s" \
    mode corner sinks "insert max" "insert min" skew ports "port mean" "port sprd" result]
  set failures 0
  foreach case $cases {
    lassign $case mode corner
    set misses {}
    foreach {key limit} $limits {
      if {[dict get $results $case $key] > $limit} {
        lappend misses $key
      }
    }
    incr failures [llength $misses]
    set result [expr {[llength $misses] == 0 ? "pass" : "FAIL [join $misses {, }]"}]
    set figures [dict get $results $case]
    lappend lines [format "%-5s %-5s %6d %10.3f %10.3f %7.3f %6d %10.3f %10.3f  %s" $mode $corner \
      [dict get $figures sinks] [dict get $figures insertion_max] [dict get $figures insertion_min] \
      [dict get $figures skew] [dict get $figures ports] [dict get $figures port_mean] \
      [dict get $figures port_spread] $result]
  }
  lappend lines ""
  lappend lines [format "limits (ns): insertion %s, skew %s, port spread %s" \
    [dict get $limits insertion_max] [dict get $limits skew] [dict get $limits port_spread]]
  lappend lines "corners: slow [file rootname [file tail $slow_lib]], fast [file rootname [file tail $fast_lib]], derates of the constraints"
  lappend lines "database: $clock_db"
  lappend lines "parasitics: [expr {$spef_dir eq "" ? "estimated from placement" : "extracted, $spef_dir"}]"
  foreach case $cases {
    lassign $case mode corner
    lappend lines "$mode $corner latest:   [dict get $results $case latest]"
    lappend lines "$mode $corner earliest: [dict get $results $case earliest]"
  }
  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report

  if {$failures > 0} {
    error "$failures clock limits missed"
  }
}
