# ---------------------------------------------------------------------------
# netlist.tcl  Verilog netlist of a saved layout stage
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/common.tcl

load_timing_views
read_db $::env(NETLIST_DB)

# Cells with power pins alone (taps, and later fill and decap) carry no logic
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $physical [$master getName]] >= 0} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "left out: $physical"

write_verilog -remove_cells $physical $::env(NETLIST_FILE)
