# ---------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement and design repair
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage 5_scan

set_placement_padding -masters $tie_cell -left $place_padding -right $place_padding

# ===========================================================================
# Core clock root
# ===========================================================================

# The core clock root sits in the middle channel of the north row, beside
# the reference pins, where the trunk starts. Left free, placement pulls it
# to the west end, towards the hclk logic that drives the live select.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set root_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]
set root_y [expr {[um [$core yMax]] - $clock_root_depth}]
set half   [expr {$clock_root_size / 2.0}]

# The legalizer keeps other cells out of a region, so it is kept small
hold_cells clock_root INCLUSIVE \
  [expr {$root_x - $half}] [expr {$root_y - $half}] \
  [expr {$root_x + $half}] [expr {$root_y + $half}] $clock_root_cells

# ===========================================================================
# Bus reset into the core
# ===========================================================================

# The core-side synchronizer of hresetn has about 1 ns from the pin to its
# reset pins, after the 11 ns input delay. It is held beside the pin at the
# west edge, where the bus logic sits anyway.
set pin_box [[lindex [[$block findBTerm $bus_reset_port] getBPins] 0] getBBox]
set pin_y   [um [$pin_box yCenter]]
set left    [expr {[um [$core xMin]] + $bus_reset_inset}]
hold_cells bus_reset INCLUSIVE \
  $left [expr {$pin_y - $bus_reset_size / 2.0}] \
  [expr {$left + $bus_reset_size}] [expr {$pin_y + $bus_reset_size / 2.0}] $bus_reset_cells

# The bus test mux drives the whole hclk tree, so it sits beside the hclk
# pin as well. Left free, placement puts it near the live select, about
# 1 mm east, and the hclk tree grows by that wire.
# Its box lies east of the reset box, which may sit at the same height.
set pin_box [[lindex [[$block findBTerm $bus_root_port] getBPins] 0] getBBox]
set pin_y   [um [$pin_box yCenter]]
set left    [expr {$left + $bus_reset_size + $bus_reset_inset}]
hold_cells bus_root INCLUSIVE \
  $left [expr {$pin_y - $bus_reset_size / 2.0}] \
  [expr {$left + $bus_reset_size}] [expr {$pin_y + $bus_reset_size / 2.0}] $bus_root_cells

# ===========================================================================
# MAC lanes
# ===========================================================================

# Each lane is held in a guide region under its history bank. The
# legalizer keeps all other cells out of a region of any type, so the box
# is sized from the lane's own area and the rest of the band stays open. A
# thin box across the whole bank stretched the multipliers and cost about
# 1 ns of setup after global routing.
set core_lly   [um [$core yMin]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

set path_insts [dict create]
foreach inst [$block getInsts] {
  dict set path_insts [plain_name $inst] $inst
}

foreach {lane bank} $lane_banks {
  if {![dict exists $path_insts $bank]} {
    error "no history bank $bank for $lane"
  }
  set members   {}
  set registers 0
  set area      0.0
  foreach {name inst} $path_insts {
    if {[string first "$lane." $name] != 0} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[regexp {__(s?e?df|dl[a-z]*t[pn]|dlx)} [$master getName]]} {
      incr registers
    }
    lappend members $inst
  }
  set gates [expr {[llength $members] - $registers}]

  # A flat netlist without module paths in gate names gives a lane its
  # registers and clock gate alone. The box would then miss the lane logic
  # and crowd the capture rows.
  if {$gates <= $registers} {
    error "$lane has $gates gates and $registers registers named by its path"
  }

  set bank_box [[dict get $path_insts $bank] getBBox]
  set top      [expr {[um [$bank_box yMin]] - $macro_halo - $lane_clearance}]
  set top      [expr {$core_lly + floor(($top - $core_lly) / $row_height) * $row_height}]
  set bottom   [expr {$top - round($lane_height / $row_height) * $row_height}]
  set width    [expr {min($area / $lane_fill / ($top - $bottom), [um [$bank_box dx]])}]
  set left     [expr {[um [$bank_box xCenter]] - $width / 2.0}]
  set right    [expr {$left + $width}]

  set region [odb::dbRegion_create $block [string map {[ _ ] "" . _} $lane]]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  foreach inst $members {
    $region addInst $inst
  }
  puts [format "Lane %s: %d cells, %d gates, %.0f um2 in x %.2f to %.2f, y %.2f to %.2f" \
    $lane [llength $members] $gates $area $left $right $bottom $top]
}

# ===========================================================================
# SRAM read capture
# ===========================================================================

# The SRAMs give read data after the falling edge, so their capture flops
# must stay close to the data pins. Global placement pulls them towards
# their readers, up to 1.6 mm away, so each is locked in the first two
# rows in front of its pin and left to the legalizer afterwards.
set site_width [um [[lindex [$block getRows] 0] getSpacing]]
set captured   {}
foreach triple [capture_flops] {
  lassign $triple macro pin flop
  regexp {\[(\d+)\]} [[$pin getMTerm] getName] -> bit
  set pin_box   [$pin getBBox]
  set macro_box [$macro getBBox]
  set pin_x [um [$pin_box xCenter]]
  set width [um [[$flop getMaster] getWidth]]
  if {[$pin_box yCenter] < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
    set edge [expr {[um [$macro_box yMin]] - $macro_halo}]
    set row  [expr {int(floor(($edge - $core_lly) / $row_height)) - 1 - $bit % 2}]
  } else {
    set edge [expr {[um [$macro_box yMax]] + $macro_halo}]
    set row  [expr {int(ceil(($edge - $core_lly) / $row_height)) + $bit % 2}]
  }
  set x [expr {round(($pin_x - $width / 2.0) / $site_width) * $site_width}]
  $flop setLocation [dbu $x] [dbu [expr {$core_lly + $row * $row_height}]]
  $flop setPlacementStatus LOCKED
  lappend captured $flop
}
puts "Locked [llength $captured] SRAM capture flops beside their data pins"

# Each SRAM clock gate drives its macro's clk0 alone, through a wire that
# must meet the clock slew limit. Left free, placement may pull a gate
# towards its lane, 450 um from the pin (0.77 ns at the slow corner), so
# it is locked just outside the halo in front of the pin as well.
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set pin  [$macro findITerm clk0]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "no clock gate drives [plain_name $macro]/clk0"
  }
  set pin_box   [$pin getBBox]
  set macro_box [$macro getBBox]
  set width     [um [[$gate getMaster] getWidth]]
  set y [expr {$core_lly + round(([um [$pin_box yCenter]] - $core_lly) / $row_height) * $row_height}]
  if {[$pin_box xCenter] < [$macro_box xCenter]} {
    set x [expr {[um [$macro_box xMin]] - $macro_halo - $width - $site_width}]
  } else {
    set x [expr {[um [$macro_box xMax]] + $macro_halo + $site_width}]
  }
  set x [expr {round($x / $site_width) * $site_width}]
  $gate setLocation [dbu $x] [dbu $y]
  $gate setPlacementStatus LOCKED
  lappend captured $gate
}

global_placement \
  -timing_driven \
  -density $place_density

foreach flop $captured {
  $flop setPlacementStatus PLACED
}

# ===========================================================================
# Constant loads
# ===========================================================================

# Synthesis leaves one tie cell for each value, whose net reaches constant
# inputs across the die and breaks the slew limit. Each load inside the
# core gets a tie cell of its own at the load, as the port 1 ties have.
set tie_master [[ord::get_db] findMaster $tie_cell]
set constant_loads {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tie_master || [$inst isDoNotTouch] || [string match port1_tie_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal]} {
        lappend constant_loads [list [[$iterm getMTerm] getName] $load]
      }
    }
  }
}
set tie_index 0
foreach entry $constant_loads {
  lassign $entry value load
  set tie [odb::dbInst_create $block $tie_master constant_tie_[incr tie_index]]
  set net [odb::dbNet_create $block constant_tie_${tie_index}_net]
  [$tie findITerm $value] connect $net
  $load disconnect
  $load connect $net
  set box [[$load getInst] getBBox]
  $tie setLocation [$box xMin] [$box yMin]
  $tie setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tie_master || [$inst isDoNotTouch]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
        && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        odb::dbNet_destroy [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
}
global_connect
puts "Constant loads: $tie_index tie cells placed at their loads"

# ===========================================================================
# Repair
# ===========================================================================

# The test inputs are held by case analysis in the functional modes, and
# both the port buffering and the repair leave such nets alone. They are
# released here so that every port gets its buffer and scan_en, test_mode
# and scan_clk get buffer trees, then held again. The release comes before
# the estimate, which otherwise gives these nets no wire.
set test_ports [get_ports {scan_en test_mode scan_clk scan_in[*]}]
unset_case_analysis $test_ports
buffer_ports

# buffer_ports leaves clock inputs alone. The two references each get a
# clock buffer just inside their pin, so that no port meets the test mux
# NAND directly; hclk already drives its test mux through a buffer.
foreach port {ref_hf ref_lf} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [um [$pin_box xCenter]]
  set y [expr {[um [$pin_box yCenter]] - $reference_buffer_inset}]
  insert_buffer -buffer_cell $reference_buffer -net $port \
    -location [list $x $y] -buffer_name ${port}_buffer -net_name ${port}_buffered
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire
set_case_analysis 0 $test_ports

report_design_area

save_stage 6_global
