# ---------------------------------------------------------------------------
# extract.tcl  Parasitics of the routed layout at one corner
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

# Same RC rules as sign-off: maximum at the slow corner, minimum at the fast
set corner $::env(EXTRACT_CORNER)
set rules  [dict get $extract_rules $corner]

load_timing_views
read_db $build_dir/final.odb
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
file mkdir $build_dir/spef
write_spef $build_dir/spef/$corner.spef
