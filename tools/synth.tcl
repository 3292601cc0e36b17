# ---------------------------------------------------------------------------
# synth.tcl  Synthesis script for gatesyn
# ---------------------------------------------------------------------------

source flow/settings.tcl

set out_dir    $build_dir/synth
set rtl_files  [glob rtl/*.sv]
if {[info exists ::env(RTL_FILES)]} {
  set rtl_files $::env(RTL_FILES)
}
file mkdir $out_dir

set_thread_count $synth_threads

# ===========================================================================
# Libraries
# ===========================================================================

# The slow library comes first, since it sets the units. Macro views last.
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
set_dont_use -quiet $synth_dont_use

# Wires are estimated from the kit's layers, not the wire load model
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}

# ===========================================================================
# Design
# ===========================================================================

read_rtl -top $design {*}$rtl_files

# The lanes stay modules until the netlist is written flat, so that every
# lane gate carries the lane path (g_lane[0].u_lane._12_) and placement can
# find it. Registers keep their RTL names.
set_keep_hierarchy mac_lane

# Every register of the RTL keeps a flop of the same name and polarity, so
# that the sign-off RTL check and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Enables of eight bits or more become clock gates (see the register
# activity table in runs/). Their test enables are tied off here and taken
# to scan_en when the scan flops go in. The lanes stay behind their own
# gate alone, since a second gate there made the lane clocks the latest of
# the core by 1 ns.
set_clock_gating -cells $clock_gate_cell -min_bits $clock_gate_min_bits -except {g_lane*}

# Aim at 90% of the period. At 10.172 ns the estimate met the clock with
# nothing to spare, and layout leaves some paths worse than it estimates.
set_layout_estimate -figures {aim 0.9}

# ===========================================================================
# Build and reports
# ===========================================================================

# The inner stages go into the hints and guide the equivalence checker;
# the netlist is the same with and without them.
synthesize -stages $out_dir/stages

report_results                         > $out_dir/results.rpt
report_cell_usage                      > $out_dir/cells.rpt
report_estimate -path_count 4          > $out_dir/estimate.rpt
report_checks -path_count $timing_path_count > $out_dir/paths.rpt
report_check_types                     > $out_dir/limits.rpt

# Cell counts by kind
set counts [dict create all 0 buffers 0 inverters 0 registers 0 macros 0 ties 0]
foreach cell [get_cells *] {
  dict incr counts all
  set lib_cell [get_property $cell ref_name]
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    dict incr counts macros
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[regexp {__(s?e?df|dl[a-z]*t[pn]|dlx)} $lib_cell]} {
    dict incr counts registers
  } elseif {[regexp {__conb_} $lib_cell]} {
    dict incr counts ties
  }
}
set logic [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts macros]}]
set channel [open $out_dir/counts.rpt w]
puts $channel [format "%-34s %8d" "all cells"                  [dict get $counts all]]
puts $channel [format "%-34s %8d" "logic cells without buffers" $logic]
puts $channel [format "%-34s %8d" "buffers"                    [dict get $counts buffers]]
puts $channel [format "%-34s %8d" "inverters"                  [dict get $counts inverters]]
puts $channel [format "%-34s %8d" "registers and latches"      [dict get $counts registers]]
puts $channel [format "%-34s %8d" "tie cells"                  [dict get $counts ties]]
puts $channel [format "%-34s %8d" "macros"                     [dict get $counts macros]]
puts $channel [format "%-34s %8.3f" "worst slack (ns)"         [worst_slack -max]]
close $channel

write_netlist -flat -paths $out_dir/$design.v
write_register_record $out_dir/registers.tsv

# Hints for the equivalence checker, which pairs gated registers by them
file delete -force $out_dir/hints
write_hints $out_dir/hints
