# ---------------------------------------------------------------------------
# guards.tcl  Constraint, macro and supply checks after global placement
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

load_timing_views
read_db $build_dir/6_global.odb

set failures 0
proc guard {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# ===========================================================================
# Constraints
# ===========================================================================

# Every object that the constraints name must exist. The timer only warns
# about a name that matches nothing, so its messages are read back here.
with_output_to_variable sdc_messages {
  read_sdc $sdc_file
}
puts $sdc_messages
set unmatched [regexp -all -line -- {(?i)^.*(not found|matches nothing|no such).*$} $sdc_messages]
guard [expr {$unmatched == 0}] "every constraint matches an object ($unmatched do not)"

set ::clock_tree_built 0
source $rc_file

# Unconstrained endpoints, unclocked registers and timing loops
with_output_to_variable setup_messages {
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}
puts $setup_messages

# Port 1 of every SRAM is tied off with its clock low, and so is every
# spare register, so their clock pins are the unclocked pins allowed.
set setup_misses 0
set spare_clocks 0
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning:} $line] && ![regexp {unclocked register/latch pins} $line]} {
    incr setup_misses
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    if {[regexp {^spare_\d+_sdf[rx]tp/CLK$} $pin]} {
      incr spare_clocks
    } elseif {![string match "*u_macro/clk1" $pin]} {
      incr setup_misses
    }
  }
}
guard [expr {$setup_misses == 0}] "check_setup reports no unconstrained endpoint, unclocked register or loop ($setup_misses)"
puts "spare register clocks tied off: $spare_clocks"

# ===========================================================================
# Macros
# ===========================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
guard [expr {[llength $macros] == 9}] "nine SRAM macros ([llength $macros] found)"

set grid [$block getDbUnitsPerMicron]
set grid_step [expr {$grid / 200}]
foreach inst $macros {
  set name [plain_name $inst]
  set box  [$inst getBBox]
  guard [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  guard [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name lies inside the core"
  guard [expr {[$box xMin] % $grid_step == 0 && [$box yMin] % $grid_step == 0}] "$name sits on the 5 nm manufacturing grid"
}

foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    guard $apart "[plain_name $first] and [plain_name $second] do not overlap"
  }
}

# ===========================================================================
# Supplies
# ===========================================================================

# Every supply pin of every instance, macros and taps included, is on a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "open supply pin [plain_name $inst]/[[$iterm getMTerm] getName]"
      }
      incr open_supplies
    }
  }
}
guard [expr {$open_supplies == 0}] "every supply pin is connected ($open_supplies open)"

if {$failures > 0} {
  error "$failures flow guards failed"
}
puts "all flow guards passed"
