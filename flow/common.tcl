# ---------------------------------------------------------------------------
# common.tcl  Procedures common to the layout stages
# ---------------------------------------------------------------------------

proc load_timing_views {} {
  read_liberty $::slow_lib
  foreach lib $::sram_libs {
    read_liberty $lib
  }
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

proc report_line {channel label value} {
  puts $channel [format "%-40s %s" $label $value]
  puts [format "%-40s %s" $label $value]
}
