# ---------------------------------------------------------------------------
# compare_models.tcl  Liberty model of the block against the routed block
# ---------------------------------------------------------------------------

# The block is timed as the model was written, without input drivers, so
# both read an ideal edge at the ports.
set ::omit_driving_cell 1

set model_file  $::env(COMPARE_MODEL)
set report_file $::env(COMPARE_REPORT)

# Model and block come from the same timing graph, so only the table
# lookup and the five digits of the Liberty values part them: under 1 ps
# on the grid, up to 8 ps across the coarse load axis of the outputs.
# 10 ps is a fifth of the hold uncertainty, so an optimistic error that
# passes can't use up the top's hold margin.
set tolerance 0.010

# A pessimistic error (a longer setup or hold requirement, an output that
# is later for setup or earlier for hold) only costs the top margin. It is
# listed, and fails beyond 0.15 ns, about 1% of the shortest period. A
# model of another corner is off by far more, and optimistic on some arcs.
set pessimism 0.150

# ===========================================================================
# Liberty reader
# ===========================================================================

# Timing groups of the model as dicts: pin, related, type, early, tables.
# A table holds template, values and any index of its own.
proc read_model {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text { } text
  regsub -all {\\\n} $text { } text

  set templates [dict create]
  set groups    {}
  set pins      [dict create]
  set stack     {}
  set position  0
  while {![regexp -start $position {\A\s*\Z} $text]} {
    if {[regexp -start $position {\A\s*\}} $text match]} {
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      set kind  [dict get $group kind]
      set attributes [dict get $group attributes]
      if {$kind eq "lu_table_template"} {
        dict set templates [dict get $group name] $attributes
      } elseif {$kind eq "pin"} {
        dict set pins [dict get $group name] $attributes
      } elseif {$kind eq "timing"} {
        dict set group pin [dict get [lindex $stack end] name]
        lappend groups $group
      } elseif {[llength $stack] > 0 && [dict get [lindex $stack end] kind] eq "timing"} {
        set parent [lindex $stack end]
        dict set parent tables $kind [dict merge [list template [dict get $group name]] $attributes]
        lset stack end $parent
      }
    } elseif {[regexp -start $position {\A\s*([\w.]+)\s*\(([^)]*)\)\s*\{} $text match kind name]} {
      lappend stack [dict create kind $kind name [string trim $name {" }] attributes {} tables {}]
    } elseif {[regexp -start $position {\A\s*([\w.]+)\s*\(([^)]*)\)\s*;} $text match key value]} {
      set group [lindex $stack end]
      dict set group attributes $key $value
      lset stack end $group
    } elseif {[regexp -start $position {\A\s*([\w.]+)\s*:\s*("[^"]*"|[^;]*?)\s*;} $text match key value]} {
      set group [lindex $stack end]
      dict set group attributes $key [string trim $value {"}]
      lset stack end $group
    } else {
      set line [llength [split [string range $text 0 $position] \n]]
      error "can't read $file after line $line"
    }
    incr position [string length $match]
  }
  if {[llength $stack] > 0} {
    error "$file ends inside a group"
  }
  return [list $templates $pins $groups]
}

proc numbers {text} {
  set rows {}
  foreach {- row} [regexp -all -inline {"([^"]*)"} $text] {
    lappend rows [lmap value [split $row ", "] {if {$value eq ""} continue; expr {double($value)}}]
  }
  return $rows
}

# Linear between the two nearest points, and beyond the ends along the
# last segment, as the timer does
proc interpolate {axis values point} {
  if {[llength $axis] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 2}]
  set at 0
  while {$at < $last && $point > [lindex $axis $at+1]} {
    incr at
  }
  lassign [lrange $axis $at $at+1] x0 x1
  lassign [lrange $values $at $at+1] y0 y1
  return [expr {$y0 + ($point - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Table value at a point given by variable name
proc lookup {templates table point} {
  set rows [numbers [dict get $table values]]
  if {[dict get $table template] eq "scalar"} {
    return [lindex $rows 0 0]
  }
  set template [dict get $templates [dict get $table template]]
  set axes {}
  foreach number {1 2} {
    if {![dict exists $template variable_$number]} {
      break
    }
    set variable [dict get $template variable_$number]
    if {![dict exists $point $variable]} {
      error "no value for table variable $variable"
    }
    set index [expr {[dict exists $table index_$number] ? [dict get $table index_$number] : [dict get $template index_$number]}]
    lappend axes [list [lindex [numbers $index] 0] [dict get $point $variable]]
  }
  if {[llength $axes] == 1} {
    lassign [lindex $axes 0] axis value
    return [interpolate $axis [lindex $rows 0] $value]
  }
  lassign $axes first second
  set column [lmap row $rows {interpolate [lindex $second 0] $row [lindex $second 1]}]
  return [interpolate [lindex $first 0] $column [lindex $first 1]]
}

# ===========================================================================
# Figures
# ===========================================================================

# In ns under {port clock check edge}, the worst of each kept
set model_figures [dict create]
set block_figures [dict create]
set untimed       [dict create]
set failures      {}

proc keep {store key value worst} {
  upvar #0 $store figures
  if {![dict exists $figures $key]} {
    dict set figures $key $value
  } elseif {$worst eq "max" && $value > [dict get $figures $key]} {
    dict set figures $key $value
  } elseif {$worst eq "min" && $value < [dict get $figures $key]} {
    dict set figures $key $value
  }
}

proc port_group {name} {
  regsub {\[\d+\]$} $name {} name
  return $name
}

proc clock_port {clock} {
  set name [get_name $clock]
  while {[dict exists $::masters $name]} {
    set name [dict get $::masters $name]
  }
  return [get_full_name [get_property [get_clocks $name] sources]]
}

if {[catch {

  # =========================================================================
  # Model and block
  # =========================================================================

  lassign [read_model $model_file] templates model_pins model_groups
  if {[llength $model_groups] == 0} {
    error "no timing groups in $model_file"
  }

  source flow/handoff_session.tcl

  # Port loads and generated clock masters, from the flat constraints
  set flat_sdc [file tempfile flat_name .sdc]
  close $flat_sdc
  write_sdc -no_timestamp $flat_name
  set channel [open $flat_name]
  set constraints [read $channel]
  close $channel
  file delete $flat_name
  set loads [dict create]
  foreach {- load port} [regexp -all -inline {set_load -pin_load (\S+) \[get_ports \{([^\}]+)\}\]} $constraints] {
    dict set loads $port $load
  }
  set masters [dict create]
  foreach {- name master} [regexp -all -inline {create_generated_clock -name (\S+) .*?-master_clock \[get_clocks \{([^\}]+)\}\]} $constraints] {
    dict set masters $name $master
  }
  set clock_ports [lsort -unique [lmap clock [all_clocks] {clock_port $clock}]]

  # Ports against model pins
  set block_ports [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
  foreach port $block_ports {
    if {![dict exists $model_pins $port]} {
      lappend failures "FAIL port $port is not in the model"
    }
  }
  foreach pin [dict keys $model_pins] {
    if {$pin ni $block_ports} {
      lappend failures "FAIL model pin $pin is not a port of the block"
    }
  }

  # =========================================================================
  # Model figures
  # =========================================================================

  foreach group $model_groups {
    set pin     [dict get $group pin]
    set type    combinational
    if {[dict exists $group attributes timing_type]} {
      set type [dict get $group attributes timing_type]
    }
    set related [expr {[dict exists $group attributes related_pin] ? [dict get $group attributes related_pin] : $pin}]
    set early   [dict exists $group attributes sdf_cond]
    set load    [expr {[dict exists $loads $pin] ? [dict get $loads $pin] : 0.0}]
    switch -regexp -matchvar parts -- $type {
      {^(setup|recovery)_(rising|falling)$} {
        set check  setup_[lindex $parts 2]
        set worst  max
        set tables {rise_constraint rise fall_constraint fall}
      }
      {^(hold|removal)_(rising|falling)$} {
        set check  hold_[lindex $parts 2]
        set worst  max
        set tables {rise_constraint rise fall_constraint fall}
      }
      {^(rising|falling)_edge$} {
        set worst  [expr {$early ? "min" : "max"}]
        set check  output_[lindex $parts 1]_$worst
        set tables {cell_rise rise cell_fall fall}
      }
      {^(min|max)_clock_tree_path$} {
        set worst  [lindex $parts 1]
        set check  insertion_$worst
        set tables {cell_rise rise cell_fall fall}
      }
      default {
        continue
      }
    }
    foreach {table edge} $tables {
      if {![dict exists $group tables $table]} {
        continue
      }
      # The timer adds the output pin's own capacitance to the load, and
      # the load axis of the model starts there.
      set capacitance $load
      if {[dict exists $model_pins $pin ${edge}_capacitance]} {
        set capacitance [expr {$load + [dict get $model_pins $pin ${edge}_capacitance]}]
      }
      set point [dict create related_pin_transition 0.0 constrained_pin_transition 0.0 \
                   input_net_transition 0.0 total_output_net_capacitance $capacitance]
      set value [lookup $templates [dict get $group tables $table] $point]
      keep model_figures [list $pin $related $check $edge] $value $worst
    }
  }

  # =========================================================================
  # Block figures
  # =========================================================================

  set all_paths {-group_path_count 1000000 -endpoint_path_count 1 -unconstrained}

  # Input checks, derated
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side {*}$all_paths] {
          if {[$end is_unconstrained] || [$end is_path_delay]} {
            dict set untimed [list $name $side] 1
            continue
          }
          if {[$end is_output_delay]} {
            lappend failures "FAIL $name reaches output [get_full_name [get_property $end endpoint]] without a register"
            continue
          }
          if {![$end is_check]} {
            continue
          }
          set capture    [$end target_clk_edge]
          set points     [get_property $end points]
          set data       [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
          set latency    [$end target_clk_delay]
          set margin     [$end margin]
          set clock_edge [expr {[$capture transition] eq "^" ? "rising" : "falling"}]
          if {$side eq "max"} {
            set check  setup_$clock_edge
            set figure [expr {($data + $margin - $latency) * 1e9}]
          } else {
            set check  hold_$clock_edge
            set figure [expr {($latency - $data + $margin) * 1e9}]
          }
          keep block_figures [list $name [clock_port [$capture clock]] $check $edge] $figure max
        }
      }
    }
  }

  # The model holds the derates in its checks but not in its delays, which
  # the top derates like those of any other cell. Outputs and insertion are
  # therefore compared underated.
  unset_timing_derate

  # Clock to output
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side {*}$all_paths] {
          if {[$end is_unconstrained] || [$end is_path_delay]} {
            dict set untimed [list $name $side] 1
            continue
          }
          set first [lindex [get_property $end points] 0]
          if {[[$first pin] is_top_level_port]} {
            continue
          }
          if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v])} [$first tag] -> clock mark]} {
            error "no launch clock in path tag [$first tag]"
          }
          set waveform   [[get_clocks $clock] waveform]
          set launch     [expr {$mark eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
          set figure     [expr {([$end data_arrival_time] - $launch) * 1e9}]
          set clock_edge [expr {$mark eq "^" ? "rising" : "falling"}]
          keep block_figures [list $name [clock_port [get_clocks $clock]] output_${clock_edge}_$side $edge] $figure $side
        }
      }
    }
  }

  # Clock insertion
  foreach clock [all_clocks] {
    set port [clock_port $clock]
    with_output_to_variable text [list report_clock_latency -clock [get_name $clock] -digits 6]
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> } $line -> edge]} {
        continue
      }
      if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> early late]} {
        keep block_figures [list $port $port insertion_min $edge] $early min
        keep block_figures [list $port $port insertion_max $edge] $late max
      }
    }
  }

} message]} {
  lappend failures "FAIL can't compare: $message"
}

# ===========================================================================
# Report
# ===========================================================================

# Signed so that a positive error is pessimistic. Insertion has no safe
# side and is held to the tolerance both ways.
proc pessimistic_error {check model block} {
  if {[string match *_min $check] && ![string match insertion* $check]} {
    return [expr {$block - $model}]
  }
  return [expr {$model - $block}]
}

# One row per port group, clock and check
set rows        [dict create]
set arc_counts  [dict create]
set compared    0
set pessimistic 0
set most        0.0
dict for {key value} $model_figures {
  lassign $key port clock check edge
  set row [list [port_group $port] $clock $check]
  if {![dict exists $block_figures $key]} {
    set side [expr {[string match *max* $check] || [string match setup* $check] ? "max" : "min"}]
    if {[dict exists $untimed [list $port $side]]} {
      dict set rows $row untimed 1
    } else {
      lappend failures "FAIL model arc $port $clock $check $edge has no path in the block"
    }
    continue
  }
  incr compared
  dict incr arc_counts $row
  set block [dict get $block_figures $key]
  set error [pessimistic_error $check $value $block]
  if {![dict exists $rows $row worst] || abs($error) > abs([lindex [dict get $rows $row worst] 2])} {
    dict set rows $row worst [list $value $block $error]
  }
  set line [format "%s %s %s %s: model %.4f block %.4f ns" $port $clock $check $edge $value $block]
  if {$error < -$tolerance || ($error > $tolerance && [string match insertion* $check])} {
    lappend failures "FAIL $line"
  } elseif {$error > $pessimism} {
    lappend failures "FAIL $line, pessimistic beyond [format %.3f $pessimism] ns"
  } elseif {$error > $tolerance} {
    incr pessimistic
    set most [expr {max($most, $error)}]
  }
}
dict for {key value} $block_figures {
  if {![dict exists $model_figures $key]} {
    lappend failures "FAIL block path [join $key { }] has no arc in the model"
  }
}

set report [open $report_file w]
puts $report "model        $model_file"
if {[info exists corner_lib]} {
  puts $report "block        mode $mode, corner $corner ([file tail $corner_lib], [file tail $corner_spef])"
}
puts $report "tolerance    [format %.3f $tolerance] ns, pessimism up to [format %.3f $pessimism] ns"
puts $report ""
puts $report "Error is positive where the model is pessimistic: model less block, or block"
puts $report "less model for the early outputs."
puts $report ""
puts $report [format "%-16s %-9s %-18s %5s %9s %9s %9s" group clock check arcs model_ns block_ns error_ns]
foreach row [lsort -dictionary [dict keys $rows]] {
  set entry [dict get $rows $row]
  if {[dict exists $entry worst]} {
    lassign [dict get $entry worst] value block error
    set verdict ""
    if {abs($error) > $tolerance} {
      set verdict [expr {$error > 0 && $error <= $pessimism && ![string match insertion* [lindex $row 2]] ? "pessimistic" : "over"}]
    }
    puts $report [format "%-16s %-9s %-18s %5d %9.4f %9.4f %9.4f %s" {*}$row \
                    [dict get $arc_counts $row] $value $block $error $verdict]
  }
}
puts $report ""
puts $report "Arcs whose paths the block bounds by an exception or leaves untimed, not compared:"
foreach row [lsort -dictionary [dict keys $rows]] {
  set entry [dict get $rows $row]
  if {[dict exists $entry untimed] && ![dict exists $entry worst]} {
    puts $report [format "  %-16s %-9s %s" {*}$row]
  }
}
puts $report ""
foreach failure $failures {
  puts $report $failure
  puts $failure
}
if {[llength $failures] > 0} {
  puts $report "FAIL [llength $failures] problems, $compared arcs compared"
  puts "FAIL [llength $failures] problems, $compared arcs compared"
  close $report
  exit 1
}
set verdict "PASS $compared arcs, [expr {$compared - $pessimistic}] within [format %.3f $tolerance] ns"
if {$pessimistic > 0} {
  append verdict " and $pessimistic pessimistic by up to [format %.3f $most] ns"
}
puts $report $verdict
puts $verdict
close $report
