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
set region [odb::dbRegion_create $block clock_root]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
  [dbu [expr {$root_x - $half}]] [dbu [expr {$root_y - $half}]] \
  [dbu [expr {$root_x + $half}]] [dbu [expr {$root_y + $half}]]

foreach inst [$block getInsts] {
  foreach pattern $clock_root_cells {
    if {[string match $pattern [plain_name $inst]]} {
      $region addInst $inst
      break
    }
  }
}
if {[llength [$region getRegionInsts]] == 0} {
  error "no cell matches $clock_root_cells"
}
puts "Clock root region holds [llength [$region getRegionInsts]] cells"

# ===========================================================================
# SRAM read capture
# ===========================================================================

# The SRAMs give read data after the falling edge, so their capture flops
# must stay close to the data pins. Global placement pulls them towards
# their readers, up to 1.6 mm away, so each is locked in the first two
# rows in front of its pin and left to the legalizer afterwards.
set core_lly   [um [$core yMin]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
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

global_placement \
  -timing_driven \
  -density $place_density

foreach flop $captured {
  $flop setPlacementStatus PLACED
}

# ===========================================================================
# Repair
# ===========================================================================

estimate_parasitics -placement

# scan_en is held at 0 by case analysis in the functional modes, and the
# repair leaves such nets unbuffered. It is released here so that the
# enable gets its buffer tree, then held again.
set enable_port [get_ports $scan_enable_port]
unset_case_analysis $enable_port
repair_design
set_case_analysis 0 $enable_port

report_design_area

save_stage 6_global
