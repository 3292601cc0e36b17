# ---------------------------------------------------------------------------
# grid.tcl  Tap cells and power grid
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

open_stage 3_pins

# ===========================================================================
# Taps
# ===========================================================================

tapcell \
  -tapcell_master $tap_cell \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ===========================================================================
# Supply nets
# ===========================================================================

add_global_connection -net $power_net  -pin_pattern {^VPWR$}  -power
add_global_connection -net $power_net  -pin_pattern {^VPB$}
add_global_connection -net $power_net  -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$}  -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ===========================================================================
# Core grid
# ===========================================================================

# met5 straps run across the whole core, SRAMs included, and are the
# block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER

add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins

add_pdn_stripe -grid core -layer met4 \
  -width  [dict get $met4_strap width] \
  -pitch  [dict get $met4_strap pitch] \
  -offset [dict get $met4_strap offset]

add_pdn_stripe -grid core -layer met5 \
  -width  [dict get $met5_strap width] \
  -pitch  [dict get $met5_strap pitch] \
  -offset [dict get $met5_strap offset]

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ===========================================================================
# SRAM rings
# ===========================================================================

# The met5 straps drop onto the vertical met4 bars of each SRAM ring
define_pdn_grid -macro -name sram -cells $sram_masters -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ===========================================================================
# Checks
# ===========================================================================

check_power_grid -net $power_net
check_power_grid -net $ground_net

set block [ord::get_db_block]
set taps 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tap_cell} {
    incr taps
    set tap_area [expr {$tap_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
file mkdir $build_dir/reports
set report [open $build_dir/reports/grid.rpt w]
report_line $report "tap cells"       $taps
report_line $report "tap area (um2)"  [format %.0f $tap_area]
close $report

save_stage 4_grid
