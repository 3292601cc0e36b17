# ---------------------------------------------------------------------------
# grade_timing.tcl  Slack of a routed layout under one mode's constraints
# ---------------------------------------------------------------------------
#
# Environment: GRADE_DB (database), GRADE_SPEF (parasitics of the corner),
# GRADE_SDC (constraints), GRADE_CORNER (slow or fast), GRADE_OUT (file).
# Writes one line a figure: the HF period that the constraints set, worst
# setup and hold slack over all paths, over register paths, over paths
# from the strip's input ports and to its output ports, and the number of
# endpoints that miss. A figure that can't be read stops the session
# before the file is written.

source flow/settings.tcl

set corner_libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
foreach name {GRADE_DB GRADE_SPEF GRADE_SDC GRADE_CORNER GRADE_OUT} {
  if {![info exists ::env($name)]} {
    error "grade_timing: $name is not set"
  }
}
foreach path [list $::env(GRADE_DB) $::env(GRADE_SPEF) $::env(GRADE_SDC)] {
  if {![file isfile $path]} {
    error "grade_timing: no file $path"
  }
}
file delete $::env(GRADE_OUT)

read_liberty [file join [file dirname $slow_lib] [dict get $corner_libraries $::env(GRADE_CORNER)].lib]
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(GRADE_DB)
set ::clock_tree_built 1
read_sdc $::env(GRADE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(GRADE_SPEF)

# Worst slack of a set of paths over every path group; no path gives
# "none"
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if {[llength $ends] == 0} {
    return none
  }
  set least ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      error "grade_timing: unreadable slack"
    }
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return [format %.4f $least]
}

proc misses {side} {
  return [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
}

set strip_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tvalid beam_ready}]
set strip_outputs [get_ports {s_axis_tready beam_data[*] beam_index[*] beam_valid}]

set period [get_property [get_clocks ref_hf] period]
set figures [list \
  period_hf          [format %.3f $period] \
  setup_all          [worst max] \
  setup_registers    [worst max -from [all_registers] -to [all_registers]] \
  setup_strip_inputs [worst max -from $strip_inputs] \
  setup_strip_outputs [worst max -to $strip_outputs] \
  setup_misses       [misses max] \
  hold_all           [worst min] \
  hold_registers     [worst min -from [all_registers] -to [all_registers]] \
  hold_strip_inputs  [worst min -from $strip_inputs] \
  hold_strip_outputs [worst min -to $strip_outputs] \
  hold_misses        [misses min]]

set channel [open $::env(GRADE_OUT) w]
foreach {name value} $figures {
  puts $channel "$name\t$value"
}
close $channel
puts "grade_timing: [file tail $::env(GRADE_SDC)] at $::env(GRADE_CORNER), period $period ns"
