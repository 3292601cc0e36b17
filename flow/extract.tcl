# ---------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed layout at one corner
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# Same RC rules as sign-off: maximum at the slow corner, minimum at the fast
set corner $::env(EXTRACT_CORNER)
set rules  [dict get $extract_rules $corner]

# The ECO stage reads the filled layout before its repair
set layout final
set spef_dir $build_dir/spef
if {[info exists ::env(EXTRACT_LAYOUT)]} {
  set layout   $::env(EXTRACT_LAYOUT)
  set spef_dir $build_dir/spef_$layout
}

load_timing_views
read_db $build_dir/$layout.odb
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
file mkdir $spef_dir
write_spef $spef_dir/$corner.spef
