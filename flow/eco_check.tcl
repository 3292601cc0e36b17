# ---------------------------------------------------------------------------
# eco_check.tcl  Slew, load and slack of the nets an ECO touched
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# ===========================================================================
# Corner and inputs
# ===========================================================================

set corner_libraries {
  slow sky130_fd_sc_hd__ss_100C_1v60
  fast sky130_fd_sc_hd__ff_n40C_1v95
}
set modes {hf lf shift}

set corner $::env(ECO_CHECK_CORNER)
if {![dict exists $corner_libraries $corner]} {
  error "unknown corner $corner"
}
set cell_library [dict get $corner_libraries $corner]
set corner_lib   [file join [file dirname $slow_lib] $cell_library.lib]

set check_dir   $build_dir/check
set report_dir  $build_dir/reports
set report_file $report_dir/eco_check_$corner.rpt
file mkdir $report_dir
file delete $report_file

set lines [list "ECO check of the touched nets, $corner corner" ""]
lappend lines "layout:     $check_dir/final.odb"
lappend lines "library:    $cell_library, SRAMs typical"
lappend lines "modes:      $modes, constraints/<mode>.sdc"
set failures {}

proc write_report {verdict} {
  set channel [open $::report_file w]
  foreach line $::lines {
    puts $channel $line
  }
  foreach failure $::failures {
    puts $channel "FAIL  $failure"
  }
  puts $channel $verdict
  close $channel
}

# A check that cannot run stops here with the report written
proc stop {message} {
  lappend ::failures $message
  write_report "FAIL"
  error "ECO check: $message"
}

proc finite {value} {
  return [regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]
}

# Touched nets, one "kind name" a line
set nets_file $check_dir/nets.txt
if {![file isfile $nets_file]} {
  stop "no net list $nets_file"
}
set net_list {}
set channel [open $nets_file r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(edited|moved) (\S+)$} $line -> kind name]} {
    close $channel
    stop "unparsed line in $nets_file: $line"
  }
  lappend net_list $kind $name
}
close $channel
if {[llength $net_list] == 0} {
  stop "$nets_file holds no nets"
}
set kinds [dict create]
foreach {kind name} $net_list {
  dict incr kinds $kind
}
lappend lines "nets:       [join [lmap {kind count} $kinds {list $count $kind}] {, }]"

# ===========================================================================
# Layout and parasitics
# ===========================================================================

read_liberty $corner_lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $check_dir/final.odb

# Same rules and cut resistances as the stage's own SPEF
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $extract_rules $corner]
set spef_file $check_dir/$corner.spef
write_spef $spef_file
read_spef -name $corner $spef_file
lappend lines "parasitics: extracted, $spef_file"

# ===========================================================================
# Modes
# ===========================================================================

# One corner a session, since with two loaded a generated clock takes the
# other corner's latency and hold slack is wrong
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty [concat $corner_lib $sram_libs] -spef $corner
}
foreach mode $modes {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}

# Drivers that the extraction missed
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [dict create]
foreach line [split [sta::redirect_string_end] "\n"] {
  dict set unannotated [string trim $line] 1
}

# ===========================================================================
# Limit checks
# ===========================================================================

# Pin, limit and value of each slew or load check on one net, from the
# verbose report, whose limit is the smaller of the constraints' and the
# library's. Any line that is not understood stops the check.
proc limit_checks {type net scene count} {
  sta::redirect_string_begin
  report_check_types -$type -net $net -scenes $scene -max_count $count -digits 4 -verbose
  set text [sta::redirect_string_end]

  set quantity [dict get {max_slew slew max_capacitance capacitance} $type]
  set checks {}
  set pin ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max $quantity" || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^Pin (\S+) [\^v] \(corner (\S+)\)$} $line -> pin found_scene]} {
      if {$found_scene ne $scene} {
        stop "$type of [get_full_name $net]: scene $found_scene where $scene was asked"
      }
      set limit ""
      set value ""
      continue
    }
    if {$pin ne "" && ([regexp "^max $quantity\\s+(\\S+)$" $line -> limit]
                       || [regexp "^$quantity\\s+(\\S+)$" $line -> value])} {
      continue
    }
    if {$pin eq "" || ![regexp {^Slack\s+\S+ \((MET|VIOLATED)\)$} $line]} {
      stop "$type of [get_full_name $net] in $scene: unparsed line '$line'"
    }
    if {![finite $limit] || ![finite $value]} {
      stop "$type of $pin in $scene: limit '$limit', value '$value'"
    }
    lappend checks [list $pin $limit $value]
    set pin ""
  }
  if {$pin ne ""} {
    stop "$type of [get_full_name $net] in $scene: report ends inside $pin"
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
    stop "no max_capacitance for $cell/$pin in $::corner_lib"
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

# Worst slack of the paths through any of the objects, and whether every
# one of them crosses between clocks or starts unclocked
proc worst_paths {through scene delay} {
  set ends [find_timing_paths -through $through -path_delay $delay -scenes $scene \
    -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  set crossing 1
  foreach end $ends {
    set slack [get_property $end slack]
    if {![finite $slack]} {
      return [list $slack 0 [llength $ends]]
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set launch  [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$launch ne "" && $capture ne "" && [get_name $launch] eq [get_name $capture]} {
      set crossing 0
    }
  }
  return [list $worst $crossing [llength $ends]]
}

# ===========================================================================
# Nets
# ===========================================================================

set header [format "%-34s %-6s %-5s %-8s %7s %7s %7s %7s %8s %8s  %-10s %s" \
  net kind mode class slew limit load limit setup hold result "worst slew pin"]
set rows {}
set row_failures 0

foreach {kind name} $net_list {
  set db_net [[ord::get_db_block] findNet $name]
  if {$db_net eq "NULL"} {
    lappend failures "$name: no such net in the layout"
    continue
  }
  set net [sta::db_net_to_sta $db_net]
  set net_name [get_full_name $net]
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
    lappend failures "$net_name: [llength $drivers] drivers"
    continue
  }
  set driver [lindex $drivers 0]
  set driver_name [get_full_name $driver]
  set pin_count [expr {[llength $pins] + [llength $ports]}]
  if {[llength $loads] > 0 && [dict exists $unannotated $driver_name]} {
    lappend failures "$net_name: no extracted parasitics"
    continue
  }

  # The timer checks no load on a pin that is constant in the mode, so
  # the figure comes from any mode where the driver is live. A cell that
  # is constant in every mode (a tie) is held to its library limit, and a
  # port constant in every mode (scan_en) has no figure.
  set net_load {- -}
  foreach mode $modes {
    set checks [limit_checks max_capacitance $net $mode $pin_count]
    if {[llength $checks] > 1} {
      stop "$net_name $mode: [llength $checks] load figures for one driver"
    }
    if {[llength $checks] == 1} {
      set net_load [list [lindex $checks 0 2] [lindex $checks 0 1]]
      break
    }
  }
  if {[lindex $net_load 0] eq "-" && $driver in $pins} {
    set port  [get_property $driver liberty_port]
    set limit [library_load_limit [get_name [get_property $port lib_cell]] [get_name $port]]
    set net_load [list [get_property $net capacitance] $limit]
  }
  if {[lindex $net_load 0] ne "-"} {
    lassign $net_load load load_limit
    if {![finite $load] || ![finite $load_limit]} {
      stop "$net_name: load '$load', limit '$load_limit'"
    }
    if {$load > $load_limit} {
      lappend failures [format "%s: load %.4f pF on %s, limit %.4f pF" \
        $net_name $load $driver_name $load_limit]
    }
  }

  foreach mode $modes {
    set_mode $mode
    set problems {}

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

    # Slew at every pin
    set slew  "-"
    set slew_limit "-"
    set slew_pin ""
    if {$class ne "constant"} {
      set checks [limit_checks max_slew $net $mode $pin_count]
      if {[llength $checks] != $pin_count} {
        lappend failures "$net_name $mode: slew figures for [llength $checks] of $pin_count pins"
        lappend problems "slew figures"
      } else {
        lassign [worst_check $checks] slew_pin slew_limit slew
        if {$slew > $slew_limit} {
          lappend problems slew
          lappend failures [format "%s %s: slew %.4f ns at %s, limit %.4f ns" \
            $net_name $mode $slew $slew_pin $slew_limit]
        }
      }
    }

    # Load, the same in every mode of the corner
    set load       [lindex $net_load 0]
    set load_limit [lindex $net_load 1]
    if {[finite $load] && $load > $load_limit} {
      lappend problems load
    }

    # Setup and hold through any pin of a data net. A net with no path at
    # all, not even an unconstrained one, although a clock reaches it, has
    # had every path taken by a false path of the mode (the scan outputs in
    # hf and lf), and is shown as excepted.
    set setup "-"
    set hold  "-"
    if {$class eq "data"} {
      set through [concat $pins $ports]
      lassign [worst_paths $through $mode max] setup crossing setup_paths
      if {$setup_paths == 0} {
        set open_paths [find_timing_paths -unconstrained -through $through -path_delay max -scenes $mode]
        if {[llength $open_paths] > 0} {
          set setup unconstrained
        } elseif {[llength [get_property $driver clock_domains]] == 0} {
          set setup unclocked
        } else {
          set setup excepted
        }
      }
      if {$setup in {unconstrained unclocked} || ($setup ne "excepted" && ![finite $setup])} {
        lappend problems unconstrained
        lappend failures "$net_name $mode: no constrained setup path ($setup)"
      } elseif {[finite $setup] && $setup < 0} {
        lappend problems setup
        lappend failures [format "%s %s: setup slack %.4f ns" $net_name $mode $setup]
      }

      lassign [worst_paths $through $mode min] hold - hold_paths
      if {$hold_paths == 0 && ($setup eq "excepted" || ([finite $setup] && $crossing))} {
        set hold excepted
      } elseif {$hold_paths == 0 || ![finite $hold]} {
        set hold [expr {$hold_paths == 0 ? "none" : $hold}]
        lappend problems unconstrained
        lappend failures "$net_name $mode: no constrained hold path ($hold)"
      } elseif {$hold < 0} {
        lappend problems hold
        lappend failures [format "%s %s: hold slack %.4f ns" $net_name $mode $hold]
      }
    }

    if {[llength $problems] > 0} {
      incr row_failures
    }
    set figures {}
    foreach figure [list $slew $slew_limit $load $load_limit $setup $hold] {
      if {[finite $figure]} {
        set figure [format %.3f $figure]
      }
      lappend figures $figure
    }
    lappend rows [format "%-34s %-6s %-5s %-8s %7s %7s %7s %7s %8s %8s  %-10s %s" \
      $net_name $kind $mode $class {*}$figures \
      [expr {[llength $problems] == 0 ? "met" : [join [lsort -unique $problems] ,]}] $slew_pin]
  }
}

# ===========================================================================
# Report
# ===========================================================================

lappend lines ""
lappend lines "Slew is the worst pin of the net against the smaller of the constraints'"
lappend lines "max_transition and the library's pin limit, and load is the driver's"
lappend lines "capacitance against the library's max_capacitance (for a port, that of"
lappend lines "its driving cell). Setup and hold are the worst slack of the paths"
lappend lines "through any pin of the net. A net whose driver is constant in the mode"
lappend lines "(a tie cell or case analysis) is checked for load only, and a port that"
lappend lines "is constant in every mode has no load figure. A clock net and a net"
lappend lines "without loads are checked for slew and load."
lappend lines ""
lappend lines "A data net fails if a path through it is unconstrained or no clock"
lappend lines "reaches it. Setup is excepted where a clock reaches the net but a false"
lappend lines "path of the mode removes every path, and hold is excepted where all setup"
lappend lines "paths cross between clocks or start at an unclocked input, which the"
lappend lines "constraints exempt from hold."
lappend lines ""
lappend lines "Times in ns, loads in pF."
lappend lines ""
lappend lines $header
set lines [concat $lines $rows]
lappend lines ""
lappend lines "net and mode lines failing: $row_failures of [llength $rows]"

if {[llength $rows] == 0} {
  lappend failures "no net was checked"
}
if {[llength $failures] > 0} {
  write_report "FAIL"
  error "ECO check: [llength $failures] failure(s), see $report_file"
}
write_report "PASS"
