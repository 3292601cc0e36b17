==============================================================
Release 1.6: swap rule repaired on a new base (runs N1 to S39)
==============================================================

1. Fault and repair
===================

On release 1.5 a tap swap requested while the pipeline runs, whose code
sees no ping start before the survey leg ends, stayed pending through the
idle pipeline and the mode switch. The core then refused every TAPS and
SWAP write with ERROR, so the next leg could not load its taps. Only a
core reset ended the request, or a later ping start of that code with RUN
set, which swapped in the taps loaded for the old leg.

The swap rule in tap_store ended a waiting request only at a period start
that carried a ping start of its code. It now ends it also while the
pipeline is idle (swap_pending && (ping_pending || idle)). idle is low
whenever CONTROL.RUN is 1, so a request made while running still waits
for its ping start as long as the survey runs. The locked testbench and
reference model carry the case: run tap_swap ends its last leg with a
code-1 swap waiting, reads CORE_STATUS once idle, loads taps and runs a
short leg on the swapped bank. On the 1.5 RTL the run fails as below, and
with the repair all ten runs pass.

::

   ERROR  282016.5 ns: CORE_STATUS once idle after a pending swap (0x014) read 0x00000006, expected 0x00000000 under mask 0xffffffff
   ERROR  282196.5 ns: write 0x600 = 0x00000d2e got ERROR, expected OKAY

The run also passes with ref_hf at 12.207 ns (the 81.92 MHz grade) and
with seeds 16 and 26 on the RTL. The bench has no setting for LANES, so
only LANES = 4, the value that is built, was run.

tests/cases/release_1_6_mutants.txt holds three mutants of the new term:
the 1.5 rule, the idle term alone and the idle term outside the pending
request. ``make rtl-mutants`` kills all three with tap_swap, and the five
lists of earlier releases still pass with the new bench.

2. Why a new base
=================

A metal-only change on L3 was within reach of the spares, but a metal
change on the 1.5 base takes the next revision of its range, 0xC3, and
the locked testbench reads revision 0x02 (ID 0x554D_0102). Release 1.6 is
therefore a new base layout, N1, built by ``make flow release`` from the
repaired RTL with the flow, constraints and settings of L3 unchanged. It
keeps the ID, as the new bases 1.3 to 1.5 did. The interface
specification, section 3.6, narrows the 1.5 range to 0xC3 to 0xDF and
gives the 1.6 base 0xE3 to 0xFF.

The same flow at commit 391932a rebuilt L3 on this machine first, with
final.def b1a7f2b6 and netlist a9ceed7d as in run S36, so every
difference below comes from the repaired RTL. Synthesis of the repaired
RTL mapped 27,873 cells against 27,975 (1,351 inverters against 1,278),
so placement and the tree differ throughout.

3. Layout N1
============

N1 has final.def sha256 669db2bc and netlist 793f38a2. Its figures are
listed below beside those of L3, from the sign-off runs S37 (N1) and S36
(L3), the clock report at ss and the tree stage report.

====================================  ===============  ===============
Figure                                L3               N1
====================================  ===============  ===============
power, HF workload at 10.172 ns       63.76 mW         63.95 mW
setup slack, worst                    +0.133 ns        +0.355 ns
hold slack, worst                     +0.104 ns        +0.121 ns
core insertion hf / lf                3.370 / 3.402    3.309 / 3.332
core skew                             0.401 ns         0.495 ns
port registers from their mean        0.111 ns         0.107 ns
static IR drop, VSS                   0.77 mV          0.84 mV
cells, synthesized and placed         27,966, 38,572   27,864, 38,309
utilization, routed, with taps        46.48%           46.46%
wire length                           2.337 m          2.262 m
moved gates, leaf gate copies         121, 533         119, 573
leaf delay cells, clock cells         310, 1,587       289, 1,600
====================================  ===============  ===============

The routed repair's own estimate after it read +0.282 ns of setup and
+0.124 ns of hold (L3 +0.075 and +0.118 ns). The latest core sink moved
from a seed word register to lane 1's multiplier register
(g_lane[1].u_lane.product_iq[21]), behind a leaf gate copy of tap 2
(75 sinks, 0.23 pF, 0.36 ns of slew at ss). Insertion still misses the
planned 3.3 ns, by 9 ps in mode hf and 32 ps in mode lf, and the skew
grew to 0.495 ns against the 0.6 ns limit.

4. Own runs on N1
=================

The project's own runs on N1 are listed below.

=====  ===========================================  ==============================================
Run    Command                                      Result
=====  ===========================================  ==============================================
W10    ``make power``                               64.32 mW at 10.172 ns (L3 64.15, W4)
W11    ``make power POWER_PERIOD=12.207``           58.92 mW (L3 58.76, W7)
W12    ``make power POWER_TEST=lf_workload``        54.23 mW (L3 54.00, W5)
W13    ``make power POWER_TEST=idle``               39.97 mW (L3 39.50, W6)
R5     ``make grade-timing``, 12.207 ns             setup +0.791 ns, hold +0.132 ns, GRADE PASS
R6     ``make grade-timing GRADE_PERIOD=10.172``    setup +0.027 ns, hold +0.132 ns, GRADE PASS
Y1     ``make switch-test-timed``                   miss by duty-cycle distortion, root low
                                                    6.0964 ns at ss (L3 6.0986)
Y2     ``make switch-test-timed-98``                miss by duty-cycle distortion, root low
                                                    5.0790 ns at ss (L3 5.0812)
Q3     ``make reset-crossings``                     RESET CROSSINGS PASS, rst_n 74 groups,
                                                    hresetn 40, the classes of L3 unchanged
F1     ``make handoff``                             stops at the model check of mode shift at
                                                    ss (section 5)
=====  ===========================================  ==============================================

R6's worst path is the release of the core reset into lane 3
(u_core_reset.second to g_lane[3].u_lane.sum_clear_q, recovery), through
the scan bypass mux and 22 repeaters of the reset net: +0.027 ns on the flow's own extraction,
where sign-off's slack check reads the same path at +0.465 ns (S37). The
gap between the two extractions on this net was not traced. The worst
path between data registers on the flow's extraction is +0.236 ns, into
the focusing engine's product_ic[24].
The 956 gate enables pass at 10.172 ns (``make gate-paths``, own checks):
setup +1.378 ns at ss and hold +0.319 ns at ff (L3 918 gates, +0.633 and
+0.311 ns). The power table of N1 (runs/power_table_n1.rst, ``make
power-table`` on W10) stands beside that of L3.

The timed switch runs report timing-check violations only in the first
8.8 ns after time 0, while both resets are held from power-on, and on the
first stages of synchronizers. The setup violation that run V1 traced on
L3 at 98.304 MHz does not occur on N1. The unit-delay switch tests pass at
both grades (own checks of S37). ``make equivalence-routed`` proves the
routed netlist of N1 equal to the RTL (EQUIVALENT, 15 s).

5. Hand-off model check
=======================

The model check of the shift model at ss fails on three hold arcs of
ahb_hsize, pessimistic by 0.1502 ns against the check's bound of
0.150 ns. The models of modes hf and lf pass at every corner, and the
shift models pass at tt and ff (pessimistic by up to 0.076 and
0.047 ns).

::

   FAIL ahb_hsize[2] scan_clk hold_rising rise: model 6.2863 block 6.1361 ns, pessimistic beyond 0.150 ns
   FAIL ahb_hsize[1] scan_clk hold_rising fall: model 6.1096 block 5.9594 ns, pessimistic beyond 0.150 ns
   FAIL ahb_hsize[0] scan_clk hold_rising rise: model 6.2803 block 6.1301 ns, pessimistic beyond 0.150 ns

The block's worst hold path from ahb_hsize[2] ends at the AHB state
register u_ahb_regs.state[0] (data 3.526 ns, clock 9.860 ns, hold
-0.197 ns), and so does that from ahb_hsize[1] falling (data 3.703 ns).
The error lies in the data delay that the model writer takes through an
o21ai_0 cell and the delay cells behind it, not in the hold time (run
record of release 1.7, section 2). The model asks the top for more hold
than the block needs, never less, and the bound was left as it is, so
``make handoff`` stops before it writes SHA256SUMS. The views themselves
are written.

6. Metal changes on the new base
================================

The ECO stage ran its three lists on N1 (run K2). The no-change list
passes: 38 nets edited and routed again, the check passed at ss and ff,
the netlist equals the base and every base layer matches (BASE LAYERS
MATCH). Trial T2 is stopped on load at both corners (0.4454 pF on a spare
xor2_1 at ss against 0.0458 pF, 0.4054 pF at ff against 0.1062 pF). Trial T1 passes the
stage's check with 0.649 and 0.711 ns of slew on IRQ_ENABLE[0] and [1] at
ss (limit 0.75 ns, L3 0.714 and 0.691 ns), and sign-off's electrical and
slack checks pass on the base and on the edited layout, agreeing with the
check on 56 slacks (``make eco-trial``).

7. Sign-off
===========

S37 is ``make signoff`` in the working tree at commit a04a1df. Every
check passed but record, whose figures of L3 the new layout moved by more
than 2% (setup slack, wire length, excepted endpoints), and the own
checks passed. S38 ran bench, size, placement, routing, slack, power,
exceptions and constrained with --record, which wrote runs/signoff.csv
for N1. S39 is ``make signoff`` in a fresh clone at commit 7dd651e with an
empty build folder, outside the project's folder.

S39 rebuilt N1 from synthesis with final.def 669db2bc and netlist
793f38a2, the same as in the working tree, ran the sign-off command and
then the own checks, and make exited 0 after 32 minutes. Its check lines
are below, with the times left out.

::

   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  antenna      1 of 1 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       21 of 21 items passed
   PASS  constrained  26 of 26 items passed
   PASS  corners      15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    15 of 15 items passed
   PASS  design       14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  equiv        6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  goals        4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        5 of 5 items passed
   PASS  record       17 of 17 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  sdc          35 of 35 items passed
   PASS  size         2 of 2 items passed
   PASS  slack        78 of 78 items passed
   PASS  structure    7 of 7 items passed
   SIGNOFF PASS umpqua_rlp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: PASS

Its figures are those of S38: power 63.953 mW, setup +0.35507 ns, hold
+0.12101 ns, 27,864 synthesized cells, 67,686 timed endpoints, 47
exceptions on 452 endpoints. The static drop is 0.84 mV (0.0465%) on VSS
and 0.69 mV on VDD. Sign-off's mutant draw left one control mutant, the
state term of last_write in mf_sequencer held at 1, which is equivalent.
``signoff lock`` passed in the working tree at 7dd651e. CI (.ci/run in a
fresh clone with an empty HOME) passed at commit 0e0ad9c, after the
documents of the release, with 11 steps passed and none failed.

8. Not done or not checked
==========================

* The hand-off model check of mode shift at ss fails by 0.2 ps on three
  arcs (section 5).
* The plan's 3.3 ns insertion is missed in both modes (section 3).
* The timed switch tests still miss by duty-cycle distortion at both
  grades.
* The studies of the reset assertion (runs Q1, X1, Z1, Z2) and the trace
  of run V1 were made on L3 and not repeated on N1, apart from the
  crossing listing (Q3). The RTL reset test and the first and last element
  testbench run in CI on the repaired RTL.
* Software cannot tell release 1.6 from 1.5 by the ID.
