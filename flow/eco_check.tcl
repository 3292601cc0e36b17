# ---------------------------------------------------------------------------
# eco_check.tcl  Slew, load and slack of the nets an ECO touched
# ---------------------------------------------------------------------------

source flow/settings.tcl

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

set check_dir   $build_dir/check
set report_dir  $build_dir/reports
set report_file $report_dir/eco_check_$corner.rpt
file mkdir $report_dir
file delete $report_file

set lines [list "ECO check of the touched nets, $corner corner" ""]
lappend lines "layout:     $check_dir/final.def"
lappend lines "library:    $cell_library, SRAMs typical"
lappend lines "modes:      $modes, constraints/<mode>.sdc, one timing session each"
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
# Figures of each mode
# ===========================================================================

# Each mode's session writes its figures file last. A file that is
# missing, older than the layout, cut short or for another mode or corner
# means that the session did not run to its end.
set layout_file $check_dir/final.def
if {![file isfile $layout_file]} {
  stop "no layout $layout_file"
}
set figures [dict create]
set mode_clocks [dict create]
foreach mode $modes {
  set figures_file $check_dir/${mode}_$corner.tsv
  if {![file isfile $figures_file]} {
    stop "$mode: no figures $figures_file, the timing session did not finish"
  }
  if {[file mtime $figures_file] < [file mtime $layout_file]} {
    stop "$mode: $figures_file is older than $layout_file"
  }
  set channel [open $figures_file r]
  set text [split [string trimright [read $channel] "\n"] "\n"]
  close $channel

  lassign [lrange $text 0 3] mode_line corner_line clocks_line header
  set end_line [lindex $text end]
  set records [lrange $text 4 end-1]
  if {$mode_line ne "mode\t$mode" || $corner_line ne "corner\t$corner"} {
    stop "$mode: $figures_file is not for mode $mode at the $corner corner"
  }
  if {![regexp {^clocks\t(.*)$} $clocks_line -> clocks] || [llength $clocks] == 0} {
    stop "$mode: no clocks in $figures_file"
  }
  if {$end_line ne "end\t[llength $records]" || [llength $records] != [llength $net_list] / 2} {
    stop "$mode: $figures_file holds [llength $records] nets of [expr {[llength $net_list] / 2}]"
  }
  set columns [split $header "\t"]
  set rows {}
  foreach record $records {
    set values [split $record "\t"]
    if {[llength $values] != [llength $columns]} {
      stop "$mode: unparsed line in $figures_file: $record"
    }
    set row [dict create]
    foreach column $columns value $values {
      dict set row $column $value
    }
    lappend rows $row
  }
  dict set figures $mode $rows
  dict set mode_clocks $mode $clocks
}
lappend lines "parasitics: extracted in each session, $check_dir/$corner.spef"

# ===========================================================================
# Derates and uncertainty
# ===========================================================================

# Derates and uncertainty as timed, read back from each mode. Every mode
# must scale cells and nets early and late, all modes alike, and give
# every clock a setup and a hold uncertainty, as sign-off does.
set derates {}
foreach mode $modes {
  set timed_sdc $check_dir/${mode}_$corner.sdc
  if {![file isfile $timed_sdc]} {
    stop "$mode: no timed constraints $timed_sdc"
  }
  set channel [open $timed_sdc r]
  set mode_derates {}
  set covered [dict create]
  set uncertain [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
      lappend mode_derates $line
      if {[regexp {^set_timing_derate((?: -[a-z_]+)+) [0-9.]+$} $line -> flags]} {
        set sides [lsearch -all -inline -regexp $flags {^-(early|late)$}]
        set kinds [lsearch -all -inline -regexp $flags {^-(cell|net)_delay$}]
        if {[llength $sides] == 1 && [llength $flags] == [llength $kinds] + 1} {
          if {[llength $kinds] == 0} {
            set kinds {-cell_delay -net_delay}
          }
          foreach kind $kinds {
            dict set covered "$sides $kind" 1
          }
        }
      }
    } elseif {[string match "set_clock_uncertainty *" $line]} {
      if {![regexp {^set_clock_uncertainty -(setup|hold) [0-9.]+ (\S+)$} $line -> type clock]} {
        close $channel
        stop "$mode: unparsed line in $timed_sdc: $line"
      }
      dict set uncertain $clock $type 1
    }
  }
  close $channel
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      if {![dict exists $covered "$side $kind"]} {
        stop "$mode: no design-wide $side derate on [dict get {-cell_delay cells -net_delay nets} $kind] in $timed_sdc"
      }
    }
  }
  if {$derates eq ""} {
    set derates [lsort $mode_derates]
  } elseif {[lsort $mode_derates] ne $derates} {
    stop "$mode: derates differ from those of mode [lindex $modes 0] ($timed_sdc)"
  }
  foreach clock [dict get $mode_clocks $mode] {
    foreach type {setup hold} {
      if {![dict exists $uncertain $clock $type]} {
        stop "$mode: no $type uncertainty on clock $clock in $timed_sdc"
      }
    }
  }
}
lappend lines "derates:    [llength $derates] lines, alike in every mode, as timed in $check_dir/<mode>_$corner.sdc"

# ===========================================================================
# Nets
# ===========================================================================

set header [format "%-34s %-6s %-5s %-8s %7s %7s %7s %7s %8s %8s  %-10s %s" \
  net kind mode class slew limit load limit setup hold result "worst slew pin"]
set rows {}
set routes {}
set row_failures 0

set index 0
foreach {kind name} $net_list {
  set mode_rows [dict create]
  foreach mode $modes {
    set row [lindex [dict get $figures $mode] $index]
    if {[dict get $row kind] ne $kind} {
      stop "$mode: net [expr {$index + 1}] of the figures is not $kind $name"
    }
    dict set mode_rows $mode $row
  }
  incr index

  # Connections do not change with the mode
  set first [dict get $mode_rows [lindex $modes 0]]
  foreach mode [lrange $modes 1 end] {
    foreach column {net status driver pins} {
      if {[dict get $mode_rows $mode $column] ne [dict get $first $column]} {
        stop "$name: $column differs between modes [lindex $modes 0] and $mode"
      }
    }
  }
  set net_name [dict get $first net]
  set status   [dict get $first status]
  set pin_count [dict get $first pins]
  switch -regexp -matchvar match -- $status {
    {^ok$}            {}
    {^missing$}       { lappend failures "$name: no such net in the layout"; continue }
    {^drivers=(\d+)$} { lappend failures "$net_name: [lindex $match 1] drivers"; continue }
    {^unannotated$}   { lappend failures "$net_name: no extracted parasitics"; continue }
    default           { stop "$name: unknown status '$status'" }
  }

  # The load figure comes from any mode where the driver is live. A cell
  # that is constant in every mode (a tie) is held to its library limit,
  # and a port constant in every mode (scan_en) has no figure.
  set net_load {- -}
  foreach source {checked library} {
    foreach mode $modes {
      set row [dict get $mode_rows $mode]
      if {[dict get $row load_source] eq $source} {
        set net_load [list [dict get $row load] [dict get $row load_limit]]
        break
      }
    }
    if {[lindex $net_load 0] ne "-"} {
      break
    }
  }
  if {[lindex $net_load 0] ne "-"} {
    lassign $net_load load load_limit
    if {![finite $load] || ![finite $load_limit]} {
      stop "$net_name: load '$load', limit '$load_limit'"
    }
    if {$load > $load_limit} {
      lappend failures [format "%s: load %.4f pF on %s, limit %.4f pF" \
        $net_name $load [dict get $first driver] $load_limit]
    }
  }

  foreach mode $modes {
    set row [dict get $mode_rows $mode]
    set class [dict get $row class]
    set problems {}

    # Slew at every pin
    set slew       [dict get $row slew]
    set slew_limit [dict get $row slew_limit]
    set slew_pin   [dict get $row slew_pin]
    if {$slew_pin eq "-"} {
      set slew_pin ""
    }
    if {$class ne "constant"} {
      set slew_count [dict get $row slew_pins]
      if {$slew_count != $pin_count} {
        lappend failures "$net_name $mode: slew figures for $slew_count of $pin_count pins"
        lappend problems "slew figures"
        set slew "-"
        set slew_limit "-"
        set slew_pin ""
      } elseif {![finite $slew] || ![finite $slew_limit]} {
        stop "$net_name $mode: slew '$slew', limit '$slew_limit'"
      } elseif {$slew > $slew_limit} {
        lappend problems slew
        lappend failures [format "%s %s: slew %.4f ns at %s, limit %.4f ns" \
          $net_name $mode $slew $slew_pin $slew_limit]
      }
    }

    # Load, the same in every mode of the corner
    set load       [lindex $net_load 0]
    set load_limit [lindex $net_load 1]
    if {[finite $load] && $load > $load_limit} {
      lappend problems load
    }

    # Setup and hold of a data net
    set setup [dict get $row setup]
    set hold  [dict get $row hold]
    if {$class eq "data"} {
      if {$setup in {unconstrained unclocked} || ($setup ne "excepted" && ![finite $setup])} {
        lappend problems unconstrained
        lappend failures "$net_name $mode: no constrained setup path ($setup)"
      } elseif {[finite $setup] && $setup < 0} {
        lappend problems setup
        lappend failures [format "%s %s: setup slack %.4f ns" $net_name $mode $setup]
      }
      if {$hold ne "excepted" && ![finite $hold]} {
        lappend problems unconstrained
        lappend failures "$net_name $mode: no constrained hold path ($hold)"
      } elseif {[finite $hold] && $hold < 0} {
        lappend problems hold
        lappend failures [format "%s %s: hold slack %.4f ns" $net_name $mode $hold]
      }

      foreach path_type {setup hold} {
        set slack [set $path_type]
        if {[finite $slack]} {
          lappend routes [format "%-34s %-5s %-5s %8.3f  %s -> %s" $net_name $mode $path_type $slack \
            [dict get $row ${path_type}_start] [dict get $row ${path_type}_end]]
        }
      }
    }

    if {[llength $problems] > 0} {
      incr row_failures
    }
    set values {}
    foreach figure [list $slew $slew_limit $load $load_limit $setup $hold] {
      if {[finite $figure]} {
        set figure [format %.3f $figure]
      }
      lappend values $figure
    }
    lappend rows [format "%-34s %-6s %-5s %-8s %7s %7s %7s %7s %8s %8s  %-10s %s" \
      $net_name $kind $mode $class {*}$values \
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
lappend lines ""
lappend lines "Worst path of each setup and hold figure, from start to end:"
lappend lines ""
set lines [concat $lines $routes]

if {[llength $rows] == 0} {
  lappend failures "no net was checked"
}
if {[llength $failures] > 0} {
  write_report "FAIL"
  error "ECO check: [llength $failures] failure(s), see $report_file"
}
write_report "PASS"
