# ---------------------------------------------------------------------------
# read_layout.tcl  Reads a routed layout from its database or DEF
# ---------------------------------------------------------------------------

# A check that reads a layout which is not there fails with its own name
proc read_layout {path check} {
  if {![file exists $path]} {
    puts "$check FAIL: no layout at $path"
    exit 1
  }
  if {[file extension $path] eq ".def"} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach lef $::sram_lefs {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  return [ord::get_db_block]
}
