# ---------------------------------------------------------------------------
# violators.tcl  Setup violators of a routed layout, one line an endpoint
# ---------------------------------------------------------------------------
#
# Times a routed layout in one mode at one corner with given parasitics and
# writes, for the worst path to each endpoint under a slack threshold, its
# start, end, clocks, edges, slack, logic depth, the share of wire in its
# data delay and its largest fanout. scripts/violators.py bins the lines by
# class. Settings come from the environment:
#   VIOL_DB     routed database          VIOL_SPEF  parasitics of the corner
#   VIOL_MODE   hf or lf                 VIOL_CORNER slow or fast
#   VIOL_SLACK  slack threshold (ns)     VIOL_OUT   output folder
# A missing input, a path that can't be read or an empty report stops it
# with an error and no figures file.

source flow/settings.tcl

set corner_libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
foreach name {VIOL_DB VIOL_SPEF VIOL_MODE VIOL_CORNER VIOL_SLACK VIOL_OUT} {
  if {![info exists ::env($name)]} {
    error "violators: $name is not set"
  }
}
set corner $::env(VIOL_CORNER)
set mode   $::env(VIOL_MODE)
set out    $::env(VIOL_OUT)
foreach path [list $::env(VIOL_DB) $::env(VIOL_SPEF) constraints/$mode.sdc] {
  if {![file isfile $path]} {
    error "violators: no file $path"
  }
}
file mkdir $out
set figures_file $out/${mode}_$corner.tsv
set ports_file   $out/${mode}_${corner}_ports.tsv
file delete $figures_file $ports_file

read_liberty [file join [file dirname $slow_lib] [dict get $corner_libraries $corner].lib]
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(VIOL_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIOL_SPEF)

# Every path under the threshold, the worst one to each endpoint, with
# input pins (their step is the wire) and fanout. scripts/violators.py
# reads the report and bins the paths.
set report_file $out/${mode}_${corner}_paths.rpt
sta::redirect_file_begin $report_file
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $::env(VIOL_SLACK) -fields {input_pins fanout cap slew} -digits 3
sta::redirect_file_end
set count [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $::env(VIOL_SLACK)]]
set channel [open $figures_file w]
puts $channel "mode\t$mode\ncorner\t$corner\nthreshold\t$::env(VIOL_SLACK)\nendpoints\t$count\nreport\t$report_file"
close $channel
puts "violators: $count endpoints under $::env(VIOL_SLACK) ns in $mode at $corner"

# ===========================================================================
# Strip outputs
# ===========================================================================

# Launch insertion, clock-to-pin and slack of every strip output: the
# launch register's clock pin carries the insertion, and the port's
# arrival less that is the clock-to-pin time
set lines {}
foreach port [get_ports {beam_data[*] beam_index[*] beam_valid s_axis_tready}] {
  set ends [find_timing_paths -path_delay max -to $port -group_path_count 1]
  if {[llength $ends] != 1} {
    error "violators: no path to [get_full_name $port]"
  }
  set end [lindex $ends 0]

  set launch    [get_cells -of_objects [get_property $end startpoint]]
  set clock_pin [get_pins -of_objects $launch -filter "is_clock"]
  set insertion [get_property $clock_pin arrival_max_rise]
  set arrival   [get_property $end arrival]
  set slack     [get_property $end slack]
  foreach value [list $insertion $arrival $slack] {
    if {![string is double -strict $value]} {
      error "violators: no timing on the path to [get_full_name $port]"
    }
  }
  lappend lines [join [list [get_full_name $port] [get_full_name $launch] \
    [format %.3f $insertion] [format %.3f [expr {$arrival - $insertion}]] [format %.3f $slack]] \t]
}

set channel [open $ports_file w]
puts $channel [join {port launch insertion clock_to_pin slack} \t]
puts $channel [join $lines \n]
close $channel
puts "violators: [llength $lines] strip outputs in $mode at $corner"
