# ---------------------------------------------------------------------------
# port_paths.tcl  Insertion and clock-to-pin of the strip's output ports
# ---------------------------------------------------------------------------
#
# Environment: VIOL_DB, VIOL_SPEF, VIOL_MODE, VIOL_CORNER, VIOL_OUT as for
# violators.tcl. Writes MODE_CORNER_ports.tsv: port, launch register,
# launch insertion, clock-to-pin and slack (ns).

source flow/settings.tcl

set corner_libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
foreach name {VIOL_DB VIOL_SPEF VIOL_MODE VIOL_CORNER VIOL_OUT} {
  if {![info exists ::env($name)]} {
    error "port_paths: $name is not set"
  }
}
set mode   $::env(VIOL_MODE)
set corner $::env(VIOL_CORNER)
set out    $::env(VIOL_OUT)
file mkdir $out
set table_file $out/${mode}_${corner}_ports.tsv
file delete $table_file

read_liberty [file join [file dirname $slow_lib] [dict get $corner_libraries $corner].lib]
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(VIOL_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(VIOL_SPEF)

set lines {}
foreach port [get_ports {beam_data[*] beam_index[*] beam_valid s_axis_tready}] {
  set ends [find_timing_paths -path_delay max -to $port -group_path_count 1]
  if {[llength $ends] != 1} {
    error "port_paths: no path to [get_full_name $port]"
  }
  set end [lindex $ends 0]

  # The launch register's clock pin carries the insertion; the port's
  # arrival less that is the clock-to-pin time
  set launch    [get_cells -of_objects [get_property $end startpoint]]
  set clock_pin [get_pins -of_objects $launch -filter "is_clock"]
  set insertion [get_property $clock_pin arrival_max_rise]
  set arrival   [get_property $end arrival]
  set slack     [get_property $end slack]
  foreach value [list $insertion $arrival $slack] {
    if {![string is double -strict $value]} {
      error "port_paths: no timing on the path to [get_full_name $port]"
    }
  }
  lappend lines [join [list [get_full_name $port] [get_full_name $launch] \
    [format %.3f $insertion] [format %.3f [expr {$arrival - $insertion}]] [format %.3f $slack]] \t]
}

set channel [open $table_file w]
puts $channel [join {port launch insertion clock_to_pin slack} \t]
puts $channel [join $lines \n]
close $channel
puts "port_paths: [llength $lines] ports in $mode at $corner"
