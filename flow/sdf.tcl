# ---------------------------------------------------------------------------
# sdf.tcl  SDF of the routed layout at one corner
# ---------------------------------------------------------------------------

source flow/settings.tcl

set corner   $::env(SDF_CORNER)
set sdf_file $::env(SDF_FILE)
set libs     [dict create \
  slow $slow_lib \
  fast [file join [file dirname $slow_lib] sky130_fd_sc_hd__ff_n40C_1v95.lib]]

# ===========================================================================
# Design and parasitics
# ===========================================================================

read_liberty [dict get $libs $corner]
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/spef/$corner.spef

# ===========================================================================
# Delays
# ===========================================================================

# No constraints are read, so no clock is ideal and every arc is timed from
# the slews that the cells make. The ports, the references among them,
# switch with ideal edges.
file mkdir [file dirname $sdf_file]
write_sdf -divider . -digits 4 -include_typ $sdf_file
puts "SDF $corner written to $sdf_file"
