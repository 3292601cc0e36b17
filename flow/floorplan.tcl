# ---------------------------------------------------------------------------
# floorplan.tcl  Die, core, rows and tracks from the cell area
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
load_timing_views
read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]

# ===========================================================================
# Areas of the netlist
# ===========================================================================

set cell_area  0.0
set macro_area 0.0
set macro_height_max 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [um [$master getWidth]]
  set height [um [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_height_max [expr {max($macro_height_max, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# ===========================================================================
# Core size
# ===========================================================================

# Taps take one site in every 2 x tap_distance of each row outside the macros
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share  [expr {[um [$tap_master getWidth]] / (2.0 * $tap_distance)}]
set core_area  [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($core_utilization - $tap_share)}]
set core_height [expr {sqrt($core_area / $core_aspect)}]

# The band between the rows must hold the lanes and the tap word pipeline
set band [expr {$core_height - 2.0 * $macro_height_max}]
set band_raised 0
if {$band < $band_min} {
  set core_height [expr {2.0 * $macro_height_max + $band_min}]
  set band_raised 1
}
set core_width [expr {$core_aspect * $core_height}]

# Whole rows and whole sites
foreach lib [[ord::get_db] getLibs] {
  set site_master [$lib findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set row_height  [um [$site_master getHeight]]
set site_width  [um [$site_master getWidth]]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_sized  [list $core_width $core_height]
lassign $core_frozen core_width core_height
set band        [expr {$core_height - 2.0 * $macro_height_max}]

set core_llx $die_margin_x
set core_lly $die_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx  [expr {$core_urx + $die_margin_x}]
set die_ury  [expr {$core_ury + $die_margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury] \
  -site      $site

foreach {layer x_offset x_pitch y_offset y_pitch} $track_layers {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# ===========================================================================
# Report
# ===========================================================================

file mkdir $build_dir/reports
set channel [open $build_dir/reports/floorplan.rpt w]
report_line $channel "standard cell area (um2)"      [format %.0f $cell_area]
report_line $channel "macro area (um2)"              [format %.0f $macro_area]
report_line $channel "tap share of free rows"        [format %.4f $tap_share]
report_line $channel "target utilization"            $core_utilization
report_line $channel "core area at target (um2)"     [format %.0f $core_area]
report_line $channel "core (um)"                     [format "%.2f x %.2f" $core_width $core_height]
report_line $channel "core at target, not used (um)" [format "%.2f x %.2f" {*}$core_sized]
report_line $channel "die (um)"                      [format "%.2f x %.2f" $die_urx $die_ury]
report_line $channel "die margin x, y (um)"          [format "%.2f, %.2f" $die_margin_x $die_margin_y]
report_line $channel "logic band between rows (um)"  [format %.2f $band]
set tap_area [expr {$tap_share * ($core_width * $core_height - $macro_area)}]
report_line $channel "utilization with taps"         [format %.4f [expr {($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]]
if {$band_raised} {
  report_line $channel "note" "core height raised to keep a band of $band_min um"
}
close $channel

save_stage 1_floorplan
