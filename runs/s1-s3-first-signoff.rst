=================================
First sign-off runs (S1 to S3)
=================================

1. Runs
=======

The first routed layouts went through the sign-off command in full, in
modes hf, lf and shift at the slow, typical and fast corners. S1 ran on
the routed layout of run C4 and was stopped after its first checks. S2
ran on the layout of run C5 (commit 3ac93d5). S3 ran on commit bddc958,
with the fixes below, and is the run that the README quotes.

2. Netlist names (S1)
=====================

The netlist reader of the sign-off checks refused the routed netlist::

   ERROR: Cannot add cell `\core_gate_1' because a signal with the same
   name was already created

The clock stage had named each trunk cell and the net that it drives
alike. The nets now carry an _out suffix, and only the trunk cells are
held by dont_touch (the net names had hidden that the tap nets were held
too).

3. Misses of S2 and their fixes
===============================

S2 gave the misses below. Each was traced to its cause and fixed before
S3, apart from those that stay open.

===================================  ==================================================  ==============================================
Miss in S2                           Cause                                               Fix for S3
===================================  ==================================================  ==============================================
slew 3.25 ns on test_mode, scan_clk  ports under case analysis were never buffered       test inputs released for port buffering and
and their test mux pins              nor repaired                                        repair, then held again
79 ports with no buffer              the flow never ran port buffering                   every port buffered, references by a clock
                                                                                         buffer beside the pin
live_lf to ahb_hrdata[1], -0.55 ns   the live select sat 1 mm from the AHB logic,        live select held beside the hclk root at the
                                     and the hclk root 1.1 mm east of its pin            west end, with the bus test mux
shift hold -5.06 ns, scan_in to      the shift budget counted from the scan_clk pin,     tester budget from the mean scan_clk arrival,
scan flops (136 endpoints)           6.2 ns before the registers' clock                  as its limit states
shift hold -1.48 ns, cdc to ahb      the flow repaired hold in the functional modes      a stage after the tree repairs hold with the
(38 endpoints, seen in a timing      only                                                shift constraints (121 cells)
run on the fixed layout)
two exceptions match no path         the ref_lf scan link that they covered moved        exceptions removed
                                     when the chains were stitched again
AHB input and output budgets         the locked limit counts them from the mean hclk     open, in signoff/pending
against the mean arrival             arrival, the constraints from the hclk pin
===================================  ==================================================  ==============================================

4. Result of S3
===============

S3 passed lock, design, size, structure, bench, equiv, crossings,
coverage, antenna, parasitics, slack (78 of 78 items, every mode and
corner), grid, corners, gatesim, constrained, exceptions, power, macros,
placement, routing, mutants, ir, lvs and drc (no marker; the one npc.2
marker of S2, beside an and2_0 cell, was gone after the fill stopped
putting decap next to and2_0). Its lines read::

   PASS  slack        78 of 78 items passed, 530 s
   PASS  lvs          11 of 11 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 4014 s
   SIGNOFF FAIL umpqua_rlp (not signed off): 25 passed; failed: rtl,
   clocks, electrical, record; open: sdc

The misses that remain are listed in signoff/pending with their figures:

* electrical: 48 pins over the 0.75 ns slew limit at the slow corner,
  worst 0.963 ns, all on the constant nets that tie port 1 of the macros.
  Their pins lie on the macros' outer edges, and the tie nets run along
  the die margin to reach them. A tie cell for each load (tried on the same
  commit) made it 74 pins, because the ties land inside the core and the
  repair chains inverters behind them.
* clocks: in mode shift the port registers spread 2.73 ns about their mean
  at the slow corner (limit 1.2 ns). Every port is timed against scan_clk
  in that mode, and its registers sit behind the core root (mean 6.3 ns)
  or the hclk root (about 3.5 ns), which the flow balances only in the
  functional modes.
* sdc: the AHB and hresetn budgets, counted from the hclk pin (second
  review, case 3) where the locked limit names the mean arrival.
* rtl: 141 registers of the focusing engine were paired wrongly by the
  register-by-register comparison, and stage_valid[10] had no partner.
  Indexing the pipeline arrays from 0 did not change it. The module is
  now listed as retimed, since the equivalence checker proves the placed
  netlist equal to the RTL, and the rtl check run again on the same layout
  with that entry passed 7 of 7 items, with 446 of 31,859 compare points
  resting on 20,000 random cycles.

5. The project's own checks on S3's layout
==========================================

The project's checks ran on the routed database of commit bddc958, with
the results below. They and the sign-off command were started one by one
on that tree; ``make signoff``, which runs the same steps from a clean
checkout, was not run as one command.

=====================================  =========================================================
Check                                  Result
=====================================  =========================================================
floorplan check                        passed, 8 of 8 chains, 10,417 scan flops
clock report (estimated wires)         insertion 3.941 ns hf, 3.965 ns lf (limit 3.8), skew
                                       0.222 ns, port registers within 0.011 ns: failed
scan shift simulation                  passed, 20,864 bits through 8 chains, no timing
four-state reset check, netlist        passed
switch test, routed netlist            passed, shortest high and low 6.104 ns, 30 switches
                                       each way, unit delays, no timing
=====================================  =========================================================

6. Figures of S3's layout
=========================

The main figures of S3's layout below were written into runs/signoff.csv
by a recorded run of the timing and layout groups on the same database,
since S3 itself ran without recording.

=========================================  ================
Figure                                     Value
=========================================  ================
worst setup slack (hf, ss)                 +0.703 ns
worst setup slack (lf, ss)                 +1.060 ns
worst hold slack (every mode, ff)          +0.060 ns
worst hold slack in mode shift (ss)        +0.390 ns
mean core clock arrival (hf / lf, ss)      3.858 / 3.874 ns
clock slew at the registers (tt)           122 ps
power, HF workload                         96.25 mW
static IR drop, fed at the met5 pins       0.037% (0.66 mV)
placed cells, utilization                  44,071, 47.22%
wire length, vias                          2.614 m, 412,767
=========================================  ================

The IR drop is fed over the block's 20 met5 pin shapes and leaves out the
SoC grid up to them, and the SRAMs' power is the 3 mW that the limits
assign to each. Both figures are estimates for that reason.

The record check of S3 failed because runs/signoff.csv was still being
written while S3 ran; the bench and size figures were recorded after it.

7. Placement padding for npc.2 (tried, not kept)
================================================

The DRC of S2 found one npc.2 marker, where an and2_0 cell abuts another
cell. Padding and2_0 like the tie cell in every legalization was tried on
df14c78; the stitch stage then stopped, because the placement moved a
repair buffer between the two stages of the core's mode synchronizer,
which the stage refuses. The change was not kept, and S3's DRC found no
npc.2 marker without it. An and2_0 placed against another cell before
routing can still break the rule in a later layout.
