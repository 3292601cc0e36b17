# ---------------------------------------------------------------------------
# macro_views.tcl  Run-time copies of the SRAM views
# ---------------------------------------------------------------------------

source flow/settings.tcl

file mkdir $view_dir

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path.tmp w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.tmp $path
}

foreach master $sram_masters lib $sram_libs lef $sram_lefs {

  # Liberty without the 0.04 ns pin slew limit
  # No cell of the kit meets that limit at the slow corner, and it stops
  # repair there. The design-wide max transition of the constraints holds
  # on these pins instead.
  set removed 0
  set lines {}
  foreach line [split [read_text $sram_source/lib/[file tail $lib]] "\n"] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
      incr removed
      continue
    }
    lappend lines $line
  }
  if {$removed == 0} {
    error "$master: no 0.04 ns slew limit found in [file tail $lib]"
  }
  write_text $lib [join $lines "\n"]
  puts "$master: $removed pin slew limits removed"

  # LEF with an antenna gate area on every input pin
  # The kit LEF states none, so antenna repair would not see these nets.
  set added 0
  set lines {}
  set in_pin 0
  foreach line [split [read_text $sram_source/lef/[file tail $lef]] "\n"] {
    lappend lines $line
    if {[regexp {^\s*PIN\s} $line]} {
      set in_pin 1
    } elseif {$in_pin && [regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
      lappend lines "      ANTENNAGATEAREA $sram_pin_antenna_area ;"
      incr added
      set in_pin 0
    } elseif {[regexp {^\s*END\s} $line]} {
      set in_pin 0
    }
  }
  if {$added == 0} {
    error "$master: no input pin found in [file tail $lef]"
  }
  write_text $lef [join $lines "\n"]
  puts "$master: antenna gate area on $added input pins"
}
