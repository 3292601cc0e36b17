# ---------------------------------------------------------------------------
# eco_timing.tcl  Figures of the touched nets in one mode
# ---------------------------------------------------------------------------

source flow/settings.tcl

# ===========================================================================
# Mode, corner and inputs
# ===========================================================================

set corner_libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60
  fast sky130_fd_sc_hd__ff_n40C_1v95
}

set corner $::env(ECO_CHECK_CORNER)
set mode   $::env(ECO_CHECK_MODE)
if {![dict exists $corner_libraries $corner]} {
  error "unknown corner $corner"
}
set mode_sdc constraints/$mode.sdc
if {![file isfile $mode_sdc]} {
  error "no constraints $mode_sdc for mode $mode"
}
set corner_lib [file join [file dirname $slow_lib] [dict get $corner_libraries $corner].lib]

# The figures file is written last, so that a session that stops early
# leaves none and the check fails
set check_dir    $build_dir/check
set figures_file $check_dir/${mode}_$corner.tsv
file delete $figures_file

proc finite {value} {
  return [regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]
}

# Touched nets, one "kind name" a line
set nets_file $check_dir/nets.txt
set net_list {}
set channel [open $nets_file r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(edited|moved) (\S+)$} $line -> kind name]} {
    error "unparsed line in $nets_file: $line"
  }
  lappend net_list $kind $name
}
close $channel

# ===========================================================================
# Layout and parasitics
# ===========================================================================

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_liberty $corner_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_def $check_dir/final.def

# Same rules and cut resistances as flow/extract.tcl
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $extract_rules $corner]

# Every mode of a corner extracts the same parasitics, so the sessions
# share one file name and the last one written stays
set spef_file $check_dir/${mode}_$corner.spef
write_spef $spef_file
read_spef $spef_file
file rename -force $spef_file $check_dir/$corner.spef

# ===========================================================================
# Constraints
# ===========================================================================

# The tester budget of mode shift counts from the clock arrival at the
# registers, which the constraints take only once the tree is marked built.
# Without it the scan inputs read 2.4 ns of hold too little.
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
write_sdc $check_dir/${mode}_$corner.sdc

# Drivers that the extraction missed. The report escapes the brackets of
# instance names and get_full_name does not, so both are compared bare.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
  dict set unannotated [string map {\\ {}} [string trim $line]] 1
}

# ===========================================================================
# Limit checks
# ===========================================================================

# Pin, limit and value of each slew or load check on one net, from the
# verbose report, whose limit is the smaller of the constraints' and the
# library's. Any line that is not understood stops the session.
proc limit_checks {type net count} {
  sta::redirect_string_begin
  report_check_types -$type -net $net -max_count $count -digits 4 -verbose
  set text [sta::redirect_string_end]

  set quantity [dict get {max_slew slew max_capacitance capacitance} $type]
  set checks {}
  set pin ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max $quantity" || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^Pin (\S+) [\^v]$} $line -> pin]} {
      set limit ""
      set value ""
      continue
    }
    if {$pin ne "" && ([regexp "^max $quantity\\s+(\\S+)$" $line -> limit]
                       || [regexp "^$quantity\\s+(\\S+)$" $line -> value])} {
      continue
    }
    if {$pin eq "" || ![regexp {^Slack\s+\S+ \((MET|VIOLATED)\)$} $line]} {
      error "$type of [get_full_name $net]: unparsed line '$line'"
    }
    if {![finite $limit] || ![finite $value]} {
      error "$type of $pin: limit '$limit', value '$value'"
    }
    lappend checks [list $pin $limit $value]
    set pin ""
  }
  if {$pin ne ""} {
    error "$type of [get_full_name $net]: report ends inside $pin"
  }
  return $checks
}

# max_capacitance of an output pin, from the corner's library file
proc library_load_limit {cell pin} {
  if {![info exists ::library_text]} {
    set channel [open $::corner_lib r]
    set ::library_text [read $channel]
    close $channel
  }
  set cell_start [string first "cell (\"$cell\")" $::library_text]
  set pin_start  [string first "pin (\"$pin\")" $::library_text $cell_start]
  set pin_end    [string first "pin (" $::library_text [expr {$pin_start + 1}]]
  set cell_end   [string first "cell (" $::library_text [expr {$cell_start + 1}]]
  set ends [lsearch -all -inline -not -exact [list $pin_end $cell_end] -1]
  set last [expr {[llength $ends] > 0 ? [tcl::mathfunc::min {*}$ends] - 1 : "end"}]
  set text [string range $::library_text $pin_start $last]
  if {$cell_start < 0 || $pin_start < 0 || ($cell_end >= 0 && $pin_start > $cell_end)
      || ![regexp {max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text -> limit]} {
    error "no max_capacitance for $cell/$pin in $::corner_lib"
  }
  return $limit
}

# Least margin of a list of checks, as {pin limit value}
proc worst_check {checks} {
  set worst {}
  foreach check $checks {
    lassign $check pin limit value
    if {$worst eq "" || $limit - $value < [lindex $worst 1] - [lindex $worst 2]} {
      set worst $check
    }
  }
  return $worst
}

# ===========================================================================
# Paths
# ===========================================================================

# Worst slack of the paths through any of the objects, whether every one
# of them crosses between clocks or starts unclocked, and the start and end
# of the worst
proc worst_paths {through delay} {
  set ends [find_timing_paths -through $through -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  set crossing 1
  set route {- -}
  foreach end $ends {
    set slack [get_property $end slack]
    if {![finite $slack]} {
      return [list $slack 0 [llength $ends] $route]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set route [list [get_full_name [get_property $end startpoint]] \
                      [get_full_name [get_property $end endpoint]]]
    }
    set launch  [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_name $launch] eq [get_name $capture]} {
      set crossing 0
    }
  }
  return [list $worst $crossing [llength $ends] $route]
}

# ===========================================================================
# Nets
# ===========================================================================

set columns {
  net kind status driver pins class slew slew_limit slew_pin slew_pins
  load_source load load_limit setup setup_start setup_end hold hold_start hold_end
}
set rows {}

foreach {kind name} $net_list {
  set row [dict create]
  foreach column $columns {
    dict set row $column -
  }
  dict set row net  $name
  dict set row kind $kind

  set db_net [[ord::get_db_block] findNet $name]
  if {$db_net eq "NULL"} {
    dict set row status missing
    lappend rows $row
    continue
  }
  set net [get_nets [$db_net getName]]
  set net_name [get_full_name $net]
  dict set row net $net_name
  set pins  [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]

  set drivers {}
  set loads   {}
  foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  foreach port $ports {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [sta::get_port_pin $port]
    } else {
      lappend loads $port
    }
  }
  if {[llength $drivers] != 1} {
    dict set row status drivers=[llength $drivers]
    lappend rows $row
    continue
  }
  set driver [lindex $drivers 0]
  set driver_name [get_full_name $driver]
  set pin_count [expr {[llength $pins] + [llength $ports]}]
  dict set row driver $driver_name
  dict set row pins   $pin_count
  if {[llength $loads] > 0 && [dict exists $unannotated [string map {\\ {}} $driver_name]]} {
    dict set row status unannotated
    lappend rows $row
    continue
  }
  dict set row status ok

  # Class in this mode
  set value [sta::pin_sim_logic_value $driver]
  if {$value in {0 1}} {
    set class constant
  } elseif {[llength [get_property $driver clocks]] > 0} {
    set class clock
  } elseif {[llength $loads] == 0} {
    set class unloaded
  } else {
    set class data
  }
  dict set row class $class

  # The timer checks no load on a pin that is constant in the mode. A cell
  # pin gets its library limit here, which the check uses only where the
  # driver is constant in every mode (a tie).
  set checks [limit_checks max_capacitance $net $pin_count]
  if {[llength $checks] > 1} {
    error "$net_name: [llength $checks] load figures for one driver"
  }
  if {[llength $checks] == 1} {
    dict set row load_source checked
    dict set row load       [lindex $checks 0 2]
    dict set row load_limit [lindex $checks 0 1]
  } elseif {$driver in $pins} {
    set cell   [get_property [get_cells -of_objects $driver] ref_name]
    set farads [$net capacitance [sta::cmd_scene] max]
    dict set row load_source library
    dict set row load       [sta::capacitance_sta_ui $farads]
    dict set row load_limit [library_load_limit $cell [get_property $driver lib_pin_name]]
  }

  # Slew at every pin
  if {$class ne "constant"} {
    set checks [limit_checks max_slew $net $pin_count]
    dict set row slew_pins [llength $checks]
    if {[llength $checks] > 0} {
      lassign [worst_check $checks] slew_pin slew_limit slew
      dict set row slew_pin   $slew_pin
      dict set row slew_limit $slew_limit
      dict set row slew       $slew
    }
  }

  # Setup and hold through any pin of a data net. A net with no path at
  # all, not even an unconstrained one, although a clock reaches it, has
  # had every path taken by a false path of the mode (the scan outputs in
  # hf and lf), and is shown as excepted. Hold is excepted where every
  # setup path crosses between clocks or starts at an unclocked input.
  if {$class eq "data"} {
    set through [concat $pins $ports]
    lassign [worst_paths $through max] setup crossing setup_paths setup_route
    if {$setup_paths == 0} {
      set open_paths [find_timing_paths -unconstrained -through $through -path_delay max]
      if {[llength $open_paths] > 0} {
        set setup unconstrained
      } elseif {[llength [get_property $driver clock_domains]] == 0} {
        set setup unclocked
      } else {
        set setup excepted
      }
    }
    lassign [worst_paths $through min] hold - hold_paths hold_route
    if {$hold_paths == 0 && ($setup eq "excepted" || ([finite $setup] && $crossing))} {
      set hold excepted
    } elseif {$hold_paths == 0} {
      set hold none
    }
    dict set row setup $setup
    dict set row hold  $hold
    lassign $setup_route setup_start setup_end
    lassign $hold_route  hold_start  hold_end
    foreach column {setup_start setup_end hold_start hold_end} {
      dict set row $column [set $column]
    }
  }
  lappend rows $row
}

# ===========================================================================
# Figures
# ===========================================================================

set channel [open $figures_file.new w]
puts $channel "mode\t$mode"
puts $channel "corner\t$corner"
puts $channel "clocks\t[lmap clock [all_clocks] {get_name $clock}]"
puts $channel [join $columns "\t"]
foreach row $rows {
  puts $channel [join [dict values $row] "\t"]
}
puts $channel "end\t[llength $rows]"
close $channel
file rename -force $figures_file.new $figures_file
