# ---------------------------------------------------------------------------
# handoff_timing.tcl  Liberty model or flat constraints, one mode and corner
# ---------------------------------------------------------------------------

set view   $::env(HANDOFF_VIEW)
set target $::env(HANDOFF_FILE)

# The model is written without the input drivers, since the top brings
# its own
if {$view eq "liberty"} {
  set ::omit_driving_cell 1
} elseif {$view ne "sdc"} {
  error "unknown view $view"
}

source flow/handoff_session.tcl

if {$view eq "liberty"} {
  set corner_name [string map {sky130_fd_sc_hd__ ""} $cell_library]
  write_timing_model -library_name ${design}_${mode}_$corner_name $target
} else {
  write_sdc -no_timestamp -digits 4 $target
}
