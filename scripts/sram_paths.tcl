# ---------------------------------------------------------------------------
# sram_paths.tcl  SRAM read and tap word paths of the routed layout
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

set final_db     $build_dir/final.odb
set corner       slow
set spef_file    $build_dir/spef/$corner.spef
set report_dir   $build_dir/reports
set modes        {hf lf}
set hop_limit    1500.0

# Tap banks by role
set tap_banks {}
foreach {role macro} $macro_roles {
  if {[string match taps* $role]} {
    lappend tap_banks $role $macro
  }
}

# ===========================================================================
# One mode
# ===========================================================================

# Each mode is timed in a session of its own, started by the summary below
if {[info exists ::env(SRAM_MODE)]} {
  set mode $::env(SRAM_MODE)

  load_timing_views
  read_db $final_db
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_file

  # Stop at a net of any reported group that the SPEF leaves out, because
  # it would be timed with pin loads alone and could hide the worst path
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [dict create]
  foreach line [split [sta::redirect_string_end] "\n"] {
    dict set unannotated [string trim $line] 1
  }

  proc pattern {name} {
    return [string map {[ \\[ ] \\]} $name]
  }

  proc cells {name} {
    set found [get_cells [pattern $name]]
    if {[llength $found] == 0} {
      error "mode $::mode: no cell matches $name"
    }
    return $found
  }

  proc pin_location {pin} {
    set name  [get_full_name $pin]
    set split [string last / $name]
    set inst  [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "" || $inst eq "NULL"} {
      error "mode $::mode: $name is not on a placed instance"
    }
    lassign [[$inst findITerm [string range $name [expr {$split + 1}] end]] getAvgXY] found x y
    if {!$found} {
      error "mode $::mode: $name has no shape"
    }
    return [list [um $x] [um $y]]
  }

  proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }

  # Path ends of one group, worst first
  proc group_paths {name args} {
    set paths [find_timing_paths {*}$args -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "mode $::mode: no path in group $name"
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
      foreach point [lrange [get_property $path points] 0 end-1] {
        set driver [get_full_name [get_property $point pin]]
        if {[dict exists $::unannotated $driver]} {
          error "mode $::mode: the SPEF has no parasitics for the net of $driver"
        }
      }
    }
    puts [format "group %-28s %5d paths, worst %.3f ns, %s -> %s" $name [llength $paths] \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
    return [concat [list $worst] [lsearch -all -inline -not -exact $paths $worst]]
  }

  # Span and net hops of one path
  proc print_path {lane kind path} {
    set points  [get_property $path points]
    set first   [get_property [lindex $points 0] pin]
    set last    [get_property [lindex $points end] pin]
    set span    [distance [pin_location $first] [pin_location $last]]
    set longest 0.0
    set wire    0.0
    set cells   0
    foreach this [lrange $points 0 end-1] next [lrange $points 1 end] {
      set driver [get_property $this pin]
      set load   [get_property $next pin]
      set driver_cell [get_full_name [get_cells -of_objects $driver]]
      set load_cell   [get_full_name [get_cells -of_objects $load]]
      set delay  [expr {[get_property $next arrival] - [get_property $this arrival]}]
      if {$driver_cell eq $load_cell} {
        incr cells
        continue
      }
      set hop  [distance [pin_location $driver] [pin_location $load]]
      set wire [expr {$wire + $delay}]
      set longest [expr {max($longest, $hop)}]
      if {$hop > $::hop_limit} {
        puts "sram_hop [list $::mode $lane $kind net [get_full_name $driver] \
          [get_full_name $load] $hop $delay $delay]"
      }
    }
    set stage_delay [expr {[get_property [lindex $points end] arrival] \
      - [get_property [lindex $points 0] arrival]}]
    if {$span > $::hop_limit} {
      puts "sram_hop [list $::mode $lane $kind stage [get_full_name $first] \
        [get_full_name $last] $span $wire $stage_delay]"
    }
    puts "sram_path [list $::mode $lane $kind [get_property $path slack] \
      [get_property $path arrival] [get_property $path required] $span $longest $cells \
      [get_full_name $first] [get_full_name $last]]"
  }

  proc macro_read {macro} {
    set clock [get_pins [pattern $macro]/clk0]
    set data  [get_pins [pattern $macro]/dout0*]
    if {[llength $clock] == 0 || [llength $data] == 0} {
      error "mode $::mode: no clk0 or dout0 pins on $macro"
    }
    return [lindex [group_paths "$macro read" -from $clock -through $data] 0]
  }

  # Tap bank reads
  set bank_captures {}
  foreach {role macro} $tap_banks {
    set wrapper [join [lrange [split $macro .] 0 end-1] .]
    set bank_captures [concat $bank_captures [cells $wrapper.$capture_register*]]
    print_path $role "tap bank read" [macro_read $macro]
  }

  # Lanes
  set tap_words {u_tap_store.tap_word_*}
  foreach {lane macro} $lane_banks {
    if {![regexp {\[(\d+)\]} $lane -> index]} {
      set index $lane
    }
    set lane_cells [cells $lane.*]

    # The tap word passes two register stages on its way from the banks, and
    # the worse of the two is reported
    set into_lane [group_paths "$lane tap word" -from [cells $tap_words] -to $lane_cells]
    set words {}
    foreach path $into_lane {
      lappend words [get_cells -of_objects [get_property $path startpoint]]
    }
    set into_words [group_paths "$lane tap read" -from $bank_captures -to $words]
    set worst [lindex $into_lane 0]
    if {[get_property [lindex $into_words 0] slack] < [get_property $worst slack]} {
      set worst [lindex $into_words 0]
    }
    print_path $index "tap word" $worst

    print_path $index "history read" [macro_read $macro]
  }
}

# ===========================================================================
# All modes
# ===========================================================================

if {![info exists ::env(SRAM_MODE)]} {
  file mkdir $report_dir
  file delete $report_dir/sram_paths.rpt
  set inputs [concat [list $final_db $spef_file $slow_lib] $sram_libs]
  foreach mode $modes {
    lappend inputs constraints/$mode.sdc
  }
  foreach input $inputs {
    if {![file isfile $input]} {
      error "missing $input"
    }
  }

  set paths [dict create]
  set hops  {}
  foreach mode $modes {
    set log $report_dir/sram_paths_$mode.log
    set ::env(SRAM_MODE) $mode
    set failed [catch {exec [info nameofexecutable] -exit -no_init -no_splash \
      -threads [ord::thread_count] [info script] >& $log}]
    unset ::env(SRAM_MODE)
    set channel [open $log r]
    set text [string trim [read $channel]]
    close $channel
    if {$failed} {
      error "mode $mode could not be timed ([lindex [split $text "\n"] end]), see $log"
    }

    foreach line [split $text "\n"] {
      if {[string match "sram_path *" $line]} {
        dict set paths [lrange $line 1 3] [lrange $line 4 end]
      } elseif {[string match "sram_hop *" $line]} {
        lappend hops [lrange $line 1 end]
      }
    }
  }

  # Every lane and bank in every mode
  set rows {}
  foreach mode $modes {
    foreach {role macro} $tap_banks {
      lappend rows [list $mode $role "tap bank read"]
    }
    foreach {lane macro} $lane_banks {
      if {![regexp {\[(\d+)\]} $lane -> index]} {
        set index $lane
      }
      lappend rows [list $mode $index "tap word"] [list $mode $index "history read"]
    }
  }
  foreach row $rows {
    if {![dict exists $paths $row]} {
      error "no figures for [join $row {, }], see $report_dir/sram_paths_[lindex $row 0].log"
    }
  }

  # Report
  set lines {}
  lappend lines "SRAM read and tap word paths"
  lappend lines ""
  lappend lines "database:   $final_db"
  lappend lines "parasitics: extracted, $spef_file"
  lappend lines "corner:     $corner, [file rootname [file tail $slow_lib]]"
  lappend lines "modes:      $modes, constraints/<mode>.sdc"
  lappend lines "SRAM views: [join [lmap lib $sram_libs {file rootname [file tail $lib]}] {, }]"
  lappend lines ""
  lappend lines "Rows marked * run through a macro arc. The macros have a typical-only"
  lappend lines "view with a 10% derate, so those figures are estimates."
  lappend lines ""
  lappend lines [format "%-4s %-5s %-14s %8s %8s %8s %8s %8s %5s  %-8s %s" \
    mode lane path "slack" "arrival" required "span um" "net um" cells result "start -> end"]
  set violations 0
  foreach row $rows {
    lassign [dict get $paths $row] slack arrival required span longest cells start end
    set mark [expr {[lindex $row 2] eq "tap word" ? " " : "*"}]
    set result [expr {$slack < 0.0 ? "VIOLATED" : "met"}]
    if {$slack < 0.0} {
      incr violations
    }
    lappend lines [format "%-4s %-5s %-14s %8.3f %8.3f %8.3f %8.1f %8.1f %5d  %-8s %s -> %s" \
      [lindex $row 0] [lindex $row 1] "[lindex $row 2]$mark" $slack $arrival $required \
      $span $longest $cells $result $start $end]
  }
  lappend lines ""
  lappend lines "Times in ns at the slow corner. The span is the Manhattan distance from the"
  lappend lines "launching pin to the capturing pin, and the net column gives the longest"
  lappend lines "single net of the path, driver to load. The cells are those between them."
  lappend lines ""
  lappend lines [format "Hops over %.0f um on these paths" $hop_limit]
  lappend lines ""
  lappend lines [format "%-4s %-5s %-14s %-5s %8s %8s %8s  %s" \
    mode lane path kind "um" "wire ns" "total ns" "driver -> load"]
  if {[llength $hops] == 0} {
    lappend lines "none"
  }
  foreach hop $hops {
    lassign $hop mode lane kind type driver load hop_distance wire total
    lappend lines [format "%-4s %-5s %-14s %-5s %8.1f %8.3f %8.3f  %s -> %s" \
      $mode $lane $kind $type $hop_distance $wire $total $driver $load]
  }
  lappend lines ""
  lappend lines "A stage runs from a launching to a capturing pin, with its repeaters. Its"
  lappend lines "wire time is the sum of its net delays, and the total adds the cells."
  lappend lines ""
  lappend lines "negative slack: $violations of [llength $rows] paths"

  set report [open $report_dir/sram_paths.rpt w]
  foreach line $lines {
    puts $report $line
    puts $line
  }
  close $report
}
