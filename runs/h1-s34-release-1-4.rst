======================================================================
Release 1.4: the 98.304 MHz HF grade (runs S32 to S34)
======================================================================

1. Change
=========

Release 1.4 is a new base layout of the release 1.3 function, timed with
ref_hf and core_hf at 10.172 ns (98.304 MHz) and also at 12.207 ns
(81.92 MHz). It keeps the outline, die area, pin edges, macro rows and
the 59 spare clusters of release 1.3; no macro or pin group moved to
another place, since no violator class was set by a wire (section 2). The
pins stand elsewhere along their edges and the revision ties are placed
anew (release history, section 6). The HF
period is set in both mode SDCs, the implementation SDC and design.json,
so that sign-off's bench, gate-level and power runs use it. The crossing
bounds were derived again (specification, section 7.6): held data and
requests at 10.0 ns, below one core period, and the hresetn and rst_n
releases into their synchronizers at 12.0 ns, since the hresetn input
budget of 11.0 ns alone exceeds one period and no data is held behind a
reset release. The function, register map and ID (0x554D_0102) are those
of release 1.3.

2. Release 1.3 at the new period
================================

Run S32 is sign-off's slack, clocks, crossings, constrained and electrical
checks on layout G11 with the 10.172 ns constraints (rst_n still bounded
at 10.0 ns in that run). Only setup in mode hf at ss failed: -1.5396 ns
from sweep_active to ring_p[31][31], 355 of 22,619 endpoints, 216.1 ns
in all. Mode lf, hold at every corner, the crossings (hresetn at 12.0 ns
passes), the clocks and the electrical limits passed.

runs/violators_g11.rst bins the 355 endpoints by class (``make
violators`` on G11 with sign-off's SPEF of S32), with the worst path's
report lines of the six worst classes and the insertion and clock-to-pin
time of every strip output. The classes fall into four kinds:

* Selects and clears that fan out into a carry chain: sweep_active into
  the ring's 32-bit state adders (-1.54 ns, 36 endpoints, depth 25 to 36),
  where 2.5 ns of inverters and repair buffers on the select's broadcast
  stand in front of a 7.5 ns carry chain; and sum_clear into the 30-bit
  accumulators of every lane (-1.08 ns, 32 endpoints).
* Multipliers and sums built to just meet 12.207 ns: tap and sample into
  the lane products (-1.23 ns, 124 endpoints), cosine, sine and weight
  into the focusing engine's products (-1.47 ns), and the sums after them.
  Their wire share is 0 to 1%: the logic sets them, not the placement.
* One port class: beam_ready into the FIFO count (-0.51 ns), behind
  4.3 ns of hold delay cells that the fast corner needs.
* No crossing, half-cycle path or gate enable fails. The strip outputs
  pass with 0.268 ns at least (beam_data[25], launch insertion 3.271 ns,
  clock-to-pin 1.382 ns).

3. Fixes
========

3.1 RTL
-------

Each RTL change is at a class of the table, keeps the cycle behaviour of
release 1.3 and passes the locked bench (16 of 16 at 10.172 ns).

==========================  ==================================================  ============================
Class (G11)                 Change                                              Mutants
==========================  ==================================================  ============================
sweep_active to ring_*      the update point's advance and seed selects are     23 killed (21 by the
(-1.54 ns)                  registered a cycle ahead from the next state of     select assertions, 3 by
                            the sweep, the pass code and the code steps, one    them alone), 2 equivalent
                            copy per field group (5 registers), with
                            assertions that each copy equals the old
                            expression in every cycle
sum_clear to acc_*          the clear is split into one register per            5 killed, 3 equivalent
(-1.08 ns)                  accumulator, so each drives 30 operands
beam_ready to fill          the count takes beam_ready as a late select         15 killed (9 by the unit
(-0.51 ns)                  between fill + push and fill + push - 1             bench of the FIFO)
==========================  ==================================================  ============================

The multipliers kept their RTL. Synthesis now aims at 90% of the period
(tools/README.rst, section 3), since at 10.172 ns its estimate met the
clock with nothing to spare: the estimate put tap_q to product_qq at
-0.04 ns, and with the aim every register path is estimated at +0.19 ns
or more against the whole period, for 28,017 cells against 26,866.

The locked bench never has a push and a pop of the beam FIFO in the same
cycle, so a mutant that loses the push of such a cycle survived it.
tests/beam_out/beam_out_tb.sv, a unit bench of the FIFO written from the
specification, drives 1,958 such cycles in one run and kills it, with
eight more mutants of the admission, the events and the output hold. The
list tests/cases/release_1_4_mutants.txt kills 43 of 48 and lists 5 as
equivalent with their reasons; the lists of releases 1.2 (32 of 34) and
1.3 (42 of 58) pass unchanged on the new RTL.

3.2 Clock tree
--------------

The layout runs below led to the release. Latency targets are the tree
stage's estimate at ss; insertion, skew and spread are the clock report
on the extracted layout (hf / lf, ss); setup is the routed repair's
estimate after it, and for H1 and H3 the worst path of the flow's own
extraction of the final layout.

=====  ============================================  ==============================================
Run    Change                                        Result
=====  ============================================  ==============================================
H1     1.4 RTL, synthesis aim 0.9, taps split        target 3.516 ns, set by the lane gate branches
       above 120 sinks                               (one level deeper than the taps); setup
                                                     -0.339 ns, 11 endpoints
H2     lane gates copied like inferred ones          no lane gate matched (escaped names in the
                                                     database): one gate drove 244 registers at
                                                     3.4 ns of slew; target 5.671 ns, discarded
H3     lane gates copied at the leaf level, taps     target 3.341 ns (a segment of 168 sinks kept
       split above 180 sinks                         three levels); setup -0.085 ns at
                                                     s_axis_tvalid behind 4.4 ns of hold cells
H4     taps split above 120 sinks, routed repair     3.412 / 3.432 ns, skew 0.524 ns, spread
       sizes setup on the extraction before hold     0.047 ns; setup +0.131 ns
H5     outer taps at their segments' centres         target 3.325 ns, later than H4: the stage-3
                                                     run to the far tap grew to 1 mm; stopped
H6     the outer run driven by a stage-2 inverter    3.367 / 3.377 ns, skew 0.541 ns; the latest
       of its own                                    leaves were gates of 16 registers (0.5 ns)
H7     gate copies of at most 12 registers           3.299 / 3.323 ns, skew 0.432 ns, spread
                                                     0.079 ns, leaf delay cells 592; setup
                                                     +0.221 ns, hold +0.122 ns
H8     nand2_8 at the test mux output and            3.290 / 3.321 ns, skew 0.487 ns, setup
       clkbuf_16 reference buffers                   +0.158 ns; not kept
H9     H7 rebuilt from the committed inputs          final.def sha256 d6a1a791, the same as H7
=====  ============================================  ==============================================

Release 1.3 gave each lane's gate a branch of its own, fed ahead of its
tap, and hung the inferred gates on the taps' local trees; the lane
branches were then one level deeper than the rest, and 805 leaves were
padded to the latest branch. In release 1.4 every core gate, the lanes'
own included, is copied into compact groups of at most 12 registers that
take the place of leaf buffers, every tap drives a tree of two levels,
and the outer segments are fed by a run of their own. Gated and free
registers then sit at the same depth, and 592 leaf delay cells remain,
where a tree whose latest branch (the west outer segment) is 0.08 ns
behind the rest still lifts early gates of few registers to within
0.25 ns of it. The insertion moved from 3.533 / 3.564 ns to 3.299 /
3.323 ns and the skew from 0.593 to 0.432 ns.

The plan asks for 3.3 ns at most in both modes. Mode hf meets it (3.299
ns); mode lf reads 3.323 ns, 0.023 ns over, after three attempts at the
tree (H4, H6, H7) and one at the root cells (H8). What limits it: the
estimate that places the delay cells reads about 0.2 ns less than the
extraction, the west outer branch sets the target, and the lf leg of the
mux is 0.024 ns longer than the hf leg. The strip outputs close with
0.678 ns at least in mode hf (section 4), against 0.268 ns on G11.

3.3 Routed repair
-----------------

The routed repair now sizes setup on the extracted wires before its hold
repair (flow/eco.tcl), since the strip inputs' hold delay cells leave
their setup paths little to spare at 10.172 ns: on H3 the repair left
s_axis_tvalid at -0.085 ns.

4. Timing at both grades
========================

Sign-off's figures at 10.172 ns are those of S34 (section 7). The
project's own timing of the release layout with ref_hf at each period
(``make grade-timing``, flow extraction, one session per mode and corner)
is listed below, in ns. Every figure is met.

=====================  =====  ======  =======  ========  =========  ======  =======  ========
Grade                  Mode   Corner  setup    reg-reg   strip in   strip   hold     hold in
                                                                    out
=====================  =====  ======  =======  ========  =========  ======  =======  ========
98.304 MHz, 10.172 ns  hf     ss      +0.176   +0.348    +0.176     +0.678  +0.506   +0.976
98.304 MHz, 10.172 ns  hf     ff      +1.021   +4.091    +3.070     +3.391  +0.128   +0.219
98.304 MHz, 10.172 ns  lf     ss      +1.114   +3.142    +1.744     +3.202  +0.506   +0.952
98.304 MHz, 10.172 ns  lf     ff      +1.021   +4.300    +4.626     +5.928  +0.128   +0.207
81.92 MHz, 12.207 ns   hf     ss      +1.114   +2.383    +2.211     +2.713  +0.506   +0.976
81.92 MHz, 12.207 ns   hf     ff      +1.021   +5.109    +5.105     +5.426  +0.128   +0.219
81.92 MHz, 12.207 ns   lf     ss      +1.114   +3.196    +1.744     +3.202  +0.506   +0.952
81.92 MHz, 12.207 ns   lf     ff      +1.021   +5.318    +4.626     +5.928  +0.128   +0.207
=====================  =====  ======  =======  ========  =========  ======  =======  ========

The worst setup of release 1.3, +0.495 ns from sweep_active into the ring
at 12.207 ns, is now +0.176 ns at 10.172 ns on the strip input
s_axis_tvalid into the sample buffer's channel register, behind the hold
delay cells of the fast corner; the worst register path is +0.348 ns.
The worst hold, +0.122 ns in release 1.3, is +0.128 ns at ff. The clock
gate enables (``make gate-paths``, 1,774 gates) read +2.101 ns setup at ss
and +0.319 ns hold at ff in mode hf, against +2.507 and +0.308 ns on G11
at 12.207 ns, so no gate needed to move up the tree. The SRAM reads and
the mux synchronizers' half-cycle paths are among sign-off's slack items
at 10.172 ns in both modes, and pass.

runs/violators_h7.rst gives the paths under 0.3 ns on the release layout
(4 endpoints, all strip inputs) and the insertion and clock-to-pin time
of every strip output, as runs/violators_g11.rst does for G11.

5. Power
========

Sign-off's power check (S34) reads 74.67 mW on the HF workload at
10.172 ns, against the goal of 85 mW and the plan's estimate of about
75.6 mW. The project's own report (``make power``) reads the same layout
at both periods, with the locked bench run at the period of each grade
and the constraints of that grade, and G11 at 12.207 ns for the clock
network before and after. The groups are listed below (mW).

=============================  ==============  ==============  ==============  ==============
Group                          G11, 12.207 ns  H7, 12.207 ns   H7, 10.172 ns   H7, 10.172 ns
                               own (W3)        own (W2)        own (W1)        sign-off (S34)
=============================  ==============  ==============  ==============  ==============
total                          67.95           67.98           75.20           74.67
SRAMs, with 3 mW each          34.74           34.74           35.96           35.96
clock network                  18.80           18.55           22.09           21.73
sequential                     8.74            8.77            10.29           10.24
combinational                  5.67            5.92            6.87            6.74
=============================  ==============  ==============  ==============  ==============

At the same period the 1.4 tree takes 0.25 mW less clock power than that
of release 1.3 (18.55 against 18.80 mW), with 1,774 gates in place
against 1,447 and 592 leaf delay cells against 805; the whole block reads
67.98 against 67.95 mW, the 0.25 mW of logic that the faster synthesis
added taking up the rest. Everything but the assumed 27 mW of the SRAMs scales
with the frequency, by 1.2 from 12.207 to 10.172 ns.

6. Function, tests and proofs
=============================

* The locked bench passes unchanged at 10.172 ns, at unit delay and at
  gate level (sign-off's bench 16 of 16 and gatesim, S34), with 448 and
  960 MAC cycles; coverage passes.
* Mutants: the 1.4 list kills 43 of 48 and lists 5 as equivalent; the
  lists of releases 1.2 and 1.3 pass unchanged (``make rtl-mutants``).
  The mutant runner now counts a failed RTL assertion as a kill, and takes
  unit benches by their file list.
* Equivalence: the synthesized netlist of the 1.4 RTL is EQUIVALENT to the
  RTL register by register in 38 s (``make equivalence``); sign-off's
  equiv check proves the routed netlist against the synthesized one (S34).
  The routed netlist of H7 is proven EQUIVALENT to the RTL directly in
  50 s (``make equivalence-routed``), register by register with the
  clock gate copies as they stand. The 1.3 attempt with paired registers
  had stopped on the scan lockup latch of chain 0 (scan_lockup_0_0,
  dlxtn_1), which has no partner in the RTL: it feeds only the scan data
  pin of u_seeds.rdata[11], which scan_en = 0 holds off, so
  scripts/bypass_lockup_latches.py connects its loads to its input on a
  copy of the netlist, and keeps any latch that feeds anything else. The
  proof fails as it must on a netlist with one register moved behind a
  gate of another enable (1,399 points differ) and on one with a nand2
  turned into a nor2 (441 points).
* Switch tests: unit delays pass at both grades (6.1035 ns at 81.92 MHz,
  5.0861 ns at 98.304 MHz); the timed runs miss by duty-cycle distortion
  at both grades (integration notes, section 8).
* Hand-off: ``make handoff`` rebuilt the views from H7; the nine model
  checks pass, with the shift models pessimistic by up to 0.073 ns at ss.

7. Metal changes on the new base
================================

``make eco-reference`` generates the no-change list from H7
(eco/reference_1_4.eco as a template of scripts/eco_list.tcl, since the
synthesized cell names change with each layout): 38 nets of the AHB
register file rerouted, the check passes at both corners, the netlist
equals the base and every base layer matches. Trial T2 (eco/trial_t2.eco)
loads the xor2_1 of cluster 12 with 41 spare inputs in six clusters,
whose pin capacitance alone exceeds its Liberty limit at every corner; the
check stops it on load at both corners (0.4671 pF against 0.0458 pF at
ss, 0.4261 against 0.1062 pF at ff), as ``make eco-trial-t2`` requires.
Trial T1 (eco/trial_t1_1_4.eco, written from H7: cluster 11's spare
register and xor2 on IRQ_ENABLE[1:0], clocked from clknet_leaf_13__00820_)
is stopped by the check at ss on slew, 0.9157 ns on IRQ_ENABLE[0] and
0.7865 ns on IRQ_ENABLE[1] against 0.75 ns. ``make eco-trial`` then runs
sign-off's electrical and slack checks on the base and on the edited
layout: the edited one fails electrical on the same two nets with the
same figures to 4 decimals and adds no violation elsewhere, and
scripts/eco_agree.py reports that the two agree. The agreement script
fails on a base run given as the edited one and on reports doctored to
pass.

8. Sign-off
===========

S33 ran bench, size, placement, routing, slack, power, exceptions and
constrained on H9 (= H7) in the working tree, and scripts/write_record.py
wrote runs/signoff.csv from it (setup +0.171 ns, hold +0.113 ns,
74.67 mW). S34 is ``make signoff`` in a fresh clone at commit e70e22c with
an empty build folder, outside the project's folder. It rebuilt layout H7
from synthesis (final.def sha256 d6a1a791, the same as in the working
tree), ran the sign-off command on it with ref_hf at 10.172 ns and then
the own checks, and make exited 0 after 73 minutes. Its check lines are
below, with the times left out.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        78 of 78 items passed
   PASS  corners      15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          35 of 35 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS umpqua_rlp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own checks then passed: floorplan and port 1 ties, npc.2, the clock
report (3.299 / 3.323 ns, skew 0.432 ns), the scan trace and shift
through eight chains (longest 1,306 flops, 20,912 bits, 0 errors), the
four-state reset check, the switch test with unit delays at both grades,
the timing at 12.207 ns (GRADE PASS), the SRAM read paths, the clock gate
enables (GATE PATHS PASS) and the synthesized netlist against the RTL
(EQUIVALENT). Sign-off's figures: setup +0.171 ns and hold +0.113 ns (shift,
ff; +0.116 ns in hf and lf), 74.67 mW (clock 21.73, sequential 10.24,
combinational 6.74, SRAMs 35.96 mW), static drop 0.041% (0.73 mV), 28,008
synthesized and 39,844 placed cells, 46.72% utilization, 0 DRC markers,
LVS match, 0 antennas. The record check passed 17 of 17 against
runs/signoff.csv. ``signoff lock`` passed in the working tree.
