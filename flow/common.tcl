# ---------------------------------------------------------------------------
# common.tcl  Procedures common to the layout stages
# ---------------------------------------------------------------------------

proc load_timing_views {} {
  read_liberty $::slow_lib
  foreach lib $::sram_libs {
    read_liberty $lib
  }
}

# A saved stage timed in the functional and shift modes at the slow and
# fast corners, as four scenes, with the parasitics of spef_dir if given.
# A repair then keeps the slack of every scene.
proc open_mode_scenes {name {spef_dir ""}} {
  set fast_lib [file join [file dirname $::slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]
  read_liberty $::slow_lib
  read_liberty $fast_lib
  foreach lib $::sram_libs {
    read_liberty $lib
  }
  read_db $::build_dir/$name.odb
  set ::clock_tree_built 1

  set spef_args {slow {} fast {}}
  if {$spef_dir ne ""} {
    foreach corner {slow fast} {
      read_spef -name $corner $spef_dir/$corner.spef
      dict set spef_args $corner [list -spef $corner]
    }
  }
  set_mode func
  set_mode shift
  foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty [concat $::slow_lib $::sram_libs] {*}[dict get $spef_args slow]
    define_scene ${mode}_fast -mode $mode -liberty [concat $fast_lib $::sram_libs] {*}[dict get $spef_args fast]
  }
  read_sdc -mode func  $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  source $::rc_file
  set_dont_use $::layout_dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc worst_scene_slack {type} {
  set worst ""
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    set slack [sta::worst_slack -$type -scene $scene]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format %.3f $worst]
}

proc open_stage {name} {
  load_timing_views
  read_db $::build_dir/$name.odb
  read_sdc $::sdc_file
  source $::rc_file
  set_dont_use $::layout_dont_use
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc pad_npc_cells {} {
  dict for {master sides} $::npc_padding {
    set_placement_padding -masters $master -left [dict get $sides left] -right [dict get $sides right]
  }
}

proc save_stage {name} {
  write_db  $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# A placement region of the given box (um) that holds every cell matching
# one of the patterns
proc hold_cells {name type llx lly urx ury patterns} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region [dbu $llx] [dbu $lly] [dbu $urx] [dbu $ury]
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        $region addInst $inst
        break
      }
    }
  }
  if {[llength [$region getRegionInsts]] == 0} {
    error "no cell matches $patterns"
  }
  puts "Region $name holds [llength [$region getRegionInsts]] cells"
}

# Read capture flops of the SRAMs, as {macro pin flop} triples
proc capture_flops {} {
  set block [ord::get_db_block]
  set flops [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } elseif {[regexp "^(.*)\\.$::capture_register\\\[(\\d+)\\\]" [plain_name $inst] -> wrapper bit]} {
      dict set flops "$wrapper $bit" $inst
    }
  }
  set triples {}
  foreach macro $macros {
    set wrapper [join [lrange [split [plain_name $macro] .] 0 end-1] .]
    foreach iterm [$macro getITerms] {
      if {[regexp {^dout0\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]
          && [dict exists $flops "$wrapper $bit"]} {
        lappend triples [list $macro $iterm [dict get $flops "$wrapper $bit"]]
      }
    }
  }
  return $triples
}

# Items of a router or congestion report, each opened by "violation type:"
proc count_violations {path} {
  if {![file exists $path]} {
    error "no report $path"
  }
  set channel [open $path r]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc report_line {channel label value} {
  puts $channel [format "%-40s %s" $label $value]
  puts [format "%-40s %s" $label $value]
}

# Fill of a routed layout. The padded cells keep a free site beside them,
# and a decap there would break npc.2 (0.27 um), so each free site next to
# one gets a plain fill_1, which has no nitride poly cut. The blockages
# beside the port 1 ties have kept their sites free until now.
proc insert_fill {} {
  set block [ord::get_db_block]
  set npc_cells [dict keys $::npc_padding]
  foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
  }

  set fill_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
  set site_width  [$fill_master getWidth]
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set npc_fills [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] NPC_FILL_*]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $npc_cells} {
      continue
    }
    set box [$inst getBBox]
    set y   [$box yMin]
    set orient [expr {[$inst getOrient] in {MX R180} ? "MX" : "R0"}]
    foreach x [list [expr {[$box xMin] - $site_width}] [$box xMax]] {
      set free 0
      if {[dict exists $row_spans $y]} {
        foreach span [dict get $row_spans $y] {
          lassign $span low high
          if {$x >= $low && $x + $site_width <= $high} {
            set free 1
          }
        }
      }
      if {$free && [dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
          lassign $span low high
          if {$x < $high && $x + $site_width > $low} {
            set free 0
          }
        }
      }
      if {!$free} {
        continue
      }
      set fill [odb::dbInst_create $block $fill_master NPC_FILL_[incr npc_fills]]
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      dict lappend occupied $y [list $x [expr {$x + $site_width}]]
    }
  }
  foreach master $npc_cells {
    set_placement_padding -masters $master -left 0 -right 0
  }

  # Decap in every gap of three sites or more, plain fill in the rest
  filler_placement {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2}
  global_connect
  check_placement -verbose
}
