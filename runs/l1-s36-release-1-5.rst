======================================================================
Release 1.5: power recovery at the 98.304 MHz grade (runs L1 to S36)
======================================================================

1. Change
=========

Release 1.5 is a new base layout of the release 1.4 function that brings
the power on the sustained HF workload at 10.172 ns from 74.67 mW
(release 1.4, run S34) to at most 67.5 mW, the power budget of the
release 1.3 part. It keeps the function, register map, ID (0x554D_0102),
grades, outline, die area, pin edges, macro rows and the 59 spare
clusters of release 1.4 (one stands elsewhere, and the pins and revision
ties are placed anew, release history, section 7), and every other target: ref_hf and
core_hf at 10.172 ns, the crossing bounds, the port budgets and the clock
limits. The sign-off limits set power_mw at 67.5 mW, and the row stood in
signoff/pending at 74.67 mW until run S35. The interface specification,
section 3.6, narrows the revision range of the 1.4 base to 0x83 to 0xBF
and gives the 1.5 base 0xC3 to 0xFF, told apart by bits 7:6.

2. Where the power goes
=======================

runs/power_table.py (``make power-table``) breaks the project's power
report down by unit and clock-tree level, and lists every gate with its
registers, copies, closed share and the power in front of it. Its table of
release 1.4, runs/power_table_h7.rst, is taken from run W1 (H7, 75.20 mW
at 10.172 ns, 0.7% above sign-off). The tree levels of H7 are listed
below (mW).

=====================  ======  ==============================================
Level                  H7      Cells
=====================  ======  ==============================================
trunk and root         0.68    root muxes and trunk inverters
taps                   1.91    taps, their splits and latency delay cells
mid buffers            6.79    local tree buffers above the leaves
leaf buffers           2.09    buffers that drive registers
leaf delay cells       2.98    592 delay cells in front of leaves and gates
gates                  7.18    591 gates and their copies, 1,774 cells
register clock pins    8.66    internal power of the clock pins
register data          1.62
combinational          6.87
SRAMs                  35.96   Liberty power and 3 mW for each macro
other clocks           0.46    hclk and reference trees
total                  75.20
=====================  ======  ==============================================

The table confirms or corrects the plan's three readings as follows.

* The ring's 4,960 registers are behind 310 gates that share one enable
  source and are closed in 91.0% of cycles (plan 90.7%), but the gates
  were copied to 878 cells, not about 400, with 294 leaf delay cells in
  front of them. Their cells take 3.28 mW and their share of the cells in
  front 4.52 mW, so up to 7.09 mW could stop.
* 583 of the focusing engine's 659 registers are behind no gate, not
  about 700. Their clock pins take 2.29 mW and the leaf cells in front
  1.21 mW. A bit changes in 3.1% of cycles on average, and stage_valid is
  high in 4.5% of them.
* The sample input's clock takes 1.92 mW at 10.172 ns, not 3.2 mW (that
  figure was G11's at 12.207 ns). Its gates are closed in 99.9% of cycles,
  with 2.17 mW that could stop.

The other large items are the shared tree (5.76 mW, which never stops),
the delay writer's hold gates (one enable from a register, closed 98.9%,
0.95 mW) and the beam FIFO's 96 gates on 32 enables (1.16 mW).

3. Changes
==========

3.1 RTL
-------

Both RTL changes keep the cycle behaviour at the ports, and the locked
bench passes unchanged (16 of 16 at 10.172 ns, S35).

* The focusing engine's stage registers load only on the valid bit of the
  element that they take: stage 1 on element_valid, stage s on
  stage_valid[s-1]. A stage that holds is never read, because
  stage_valid guards every use. Their gates now close in the idle cycles
  of each range cell, and the multiplier operands hold with them, with no
  gate on a multiplier input.
* The ring's turn enable is registered a cycle ahead (ring_turn, loaded
  from the next state of the sweep, the step pass and the seed fetch), so
  that the ring's gates, moved up the tree, take their enable straight
  from a register. An assertion checks that it equals the turn in every
  cycle. The update selects of release 1.4 are high in only 32 of the 64
  turns and are not used for it.

The mutant list of these changes (tests/cases/release_1_5_mutants.txt)
kills 39 of 50 and lists 11 as equivalent with their reasons: loads on
stage_enable or read_en (a disabled element adds nothing), loads in every
cycle (the release 1.4 behaviour) and the ring on rotate. The assertion is
the first to fail on the 13 mutants of rotate_next. Two mutants fail the
assertion alone: the code 1 pass turning a cycle late, and ring_turn
high in reset. The lists of releases 1.2, 1.3 and 1.4 still pass; the
1.3 ring entries search the new enable.

3.2 Clock tree
--------------

The tree stage (flow/cts.tcl) merges the gates of registers that hold in
most cycles by enable and moves them up the tree: the ring, the focusing
stages and the delay writer's hold registers. A gate is moved only where
its enable comes from a register through its fanout tree. Each moved gate
is a sdlclkp_4 that drives up to 96 registers within 250 um through leaf
buffers of its own, and stands with at most nine others on a tap cell of
its own, level with the mid buffers of the other taps, so that its branch
sheds the leaf gate stage (design review, P1). The s_axis and beam port
registers stay on free leaves. Leaf delay cells stop 0.1 ns short of the
target.

The layouts of the release are listed below. Power is the project's own
report at 10.172 ns on the routed layout; timing is ``make grade-timing``
at 10.172 ns on the extracted layout; the clock figures are the clock
report at ss.

======  ==============================================  ======  ======  ======  =============  =====  ======
Layout  Change                                          Power   Setup   Hold    Insertion      Skew   Spread
                                                        (mW)    (ns)    (ns)    hf / lf (ns)   (ns)   (ns)
======  ==============================================  ======  ======  ======  =============  =====  ======
H7      release 1.4                                     75.20   +0.176  +0.116  3.299 / 3.323  0.432  0.079
L1      RTL, ring and focusing gates moved up           65.05   +0.098  +0.119  3.323 / 3.346  0.490  0.193
L2      delay writer's hold gates moved, leaf delay     64.16   +0.104  +0.130  3.394 / 3.426  0.427  0.104
        cells 0.1 ns short of the target
L3      branches timed after the local trees are        64.15   +0.097  +0.130  3.370 / 3.402  0.401  0.111
        legalized
L4      branches padded a second time, to the latest    --      +0.073  +0.130  3.395 / 3.426  0.583  0.117
        unpadded one
L5      taps split above 80 sinks instead of 120        --      +0.005  +0.123  3.386 / 3.419  0.464  0.050
======  ==============================================  ======  ======  ======  =============  =====  ======

L1 took 10.15 mW off H7: 99 moved gates stand in the place of 352, the
leaf delay cells fell from 592 to 396 and the clock cells from 2,128 to
1,677. L2 took 0.89 mW more, mostly from the delay line (1.07 to
0.49 mW of clock) and the sample input's delay cells. L3 is the release
layout: 121 moved gates in the place of 368 with 380 leaf buffers, 533
gate copies, 310 leaf delay cells and 1,587 clock cells.

The insertion of every layout misses the plan's 3.3 ns. On L1 the latest
sink is a ring register behind a moved gate and a leaf delay cell
(3.323 ns), because the delay cells are placed on the estimate. From L2
on it is set by the inner run: the tap of segment 2, which had 132 sinks
and was split on L1, kept 98 sinks once the hold gates moved and drove
0.31 pF with 0.48 ns of slew, and the estimate that set the target
(3.219 ns) fell to 3.122 ns once the other taps on the run were padded,
since a delay cell loads the run less than the tap it stands in front of.
Three attempts at that cause did not bring the insertion under 3.3 ns. L3
times the branches after legalization, which left the target where it
was. L4 padded the branches a second time to the latest unpadded one
(3.133 ns), but the tap's own branch came back later than that and the
skew grew to 0.583 ns. L5 split taps above 80 sinks, which moved the
latest branch to the next tap of the run and cost setup margin. L3 keeps
the lowest skew and power with 0.40 ns under the 3.8 ns limit, so it is
the release layout, and its insertion is listed against the limit
(design review, P4).

4. Power
========

Sign-off's power check on L3 (run S35) reads 63.76 mW at 10.172 ns,
3.74 mW under the goal and 10.91 mW under release 1.4. The project's own
report (run W4) reads 64.15 mW. Its table by tree level,
runs/power_table_l3.rst, is listed below beside that of H7 (mW).

=====================  ======  ======  ======
Level                  H7      L3      Change
=====================  ======  ======  ======
trunk and root         0.68    0.71    +0.03
taps                   1.91    2.07    +0.16
mid buffers            6.79    3.41    -3.38
leaf buffers           2.09    1.98    -0.11
leaf delay cells       2.98    0.68    -2.30
gates                  7.18    4.13    -3.05
register clock pins    8.66    6.51    -2.15
register data          1.62    1.57    -0.05
combinational          6.87    6.79    -0.08
SRAMs                  35.96   35.96   0.00
other clocks           0.46    0.36    -0.10
total                  75.20   64.15   -11.05
=====================  ======  ======  ======

The mid buffers, gates and delay cells in front of the ring's leaves were
the gain of the moved gates, and the register clock pins that of the
valid-bit loads (focusing engine 4.30 to 2.22 mW). The ring's gates now
stand as 82 cells with 0.82 mW that could stop, against 7.09 mW on H7.
The sample input (2.47 mW that could stop), the lanes' gates (closed in
37% of cycles) and the beam FIFO are the largest items left.

The workloads of both releases are listed below (mW, own report).

=========================  ======  ======  ======
Workload                   H7      L3      Run
=========================  ======  ======  ======
HF at 10.172 ns            75.20   64.15   W1, W4
HF at 12.207 ns            67.98   58.76   W2, W7
LF at 13.020 ns            62.98   54.00   W8, W5
idle, mode hf              50.74   39.50   W9, W6
=========================  ======  ======  ======

5. Timing and clocks
====================

Sign-off's slack check on L3 (S35, S36) reads +0.133 ns of setup, from
s_axis_tvalid to beat_channel[0] at ss in mode hf, the class of release
1.4's worst path (+0.171 ns), and +0.104 ns of hold in mode shift at ff
(+0.112 ns in modes hf and lf; 1.4 +0.113 ns). The project's own timing
at 10.172 ns (run R4) reads +0.097 ns between registers at ss, where 1.4
read +0.348 ns: the worst register path is lane 1's multiplier
(sample_i[0] to product_iq[20]), launched from a mid buffer of the loaded
tap of segment 2 (section 3.2) and captured 0.22 ns earlier from another
mid buffer of the same tap. The strip
outputs keep +0.390 ns (1.4 +0.678 ns) and the strip inputs +0.137 ns.
At 12.207 ns (run R3) setup is +0.939 ns and hold +0.130 ns at ss and ff
in both modes, and the port budgets pass (GRADE PASS).

The gate enables (``make gate-paths``) pass at 10.172 ns in modes hf and
lf at ss and ff: 918 gates, setup +0.633 ns (1.4 +2.101 ns), from the run
register into a sample-input gate copy, and hold +0.311 ns, from the
seeds chip select into the seeds bank's gate. The moved gates see the
clock a stage earlier, and their enables come from registers.

The clock report on the extracted L3 reads 3.370 / 3.402 ns of insertion
at ss in modes hf and lf (1.4 3.299 / 3.323 ns), 1.286 / 1.299 ns at ff,
0.401 ns of skew (0.432 ns) and 0.111 ns of port spread (0.079 ns).
Section 3.2 gives the cause of the insertion and the three attempts at
it.

6. Tests and proofs
===================

* Locked bench: 16 of 16 at unit delay (S35, S36) and at gate level
  (gatesim, S36); mutants and coverage of sign-off in S36.
* ``make rtl-mutants``: the lists of releases 1.2 to 1.5 pass (1.5: 39
  killed, 11 equivalent).
* Equivalence: the synthesized netlist of 1.5 is EQUIVALENT to the 1.5
  RTL with gates read as enables (24 s), and the routed netlist of L3
  directly (``make equivalence-routed``, 29 s).
* Scan: scan_en opens every gate, moved or not, through its SCE pin; the
  scan trace and the shift simulation of every chain pass in the own
  checks of S36.
* Switch tests: unit delays pass at both grades; the timed runs miss by
  duty-cycle distortion at both grades (integration notes, section 8),
  with the west register's low time at 6.0053 ns at ss at 81.92 MHz
  (H7 6.0531 ns) and 4.9879 ns at 98.304 MHz (H7 5.0357 ns). One gate
  copy of the sequencer misses setup by 60 ps at ff at 98.304 MHz in that
  run; its enable is the sequencer state, and the event was not traced
  to a reset assertion.
* Hand-off: ``make handoff`` rebuilt the views from L3; the nine model
  checks pass, the shift models pessimistic by up to 0.083 ns at ss.

7. Metal changes on the new base
================================

The ECO stage ran its three lists on L3 (integration notes, section 9.4).
The no-change list passes (36 nets checked, netlist equal to the base,
every base layer matching). Trial T1 passes, with 0.714 and 0.691 ns of
slew on IRQ_ENABLE[0] and [1] at ss, and sign-off's electrical and slack
checks on the edited layout pass too (``make eco-trial``: agree). Trial
T2 is stopped on load at both corners (0.4544 pF at ss against
0.0458 pF).

8. Sign-off
===========

S35 ran bench, size, placement, routing, slack, power, exceptions and
constrained on L3 in the working tree, and scripts/write_record.py wrote
runs/signoff.csv from it (setup +0.133 ns, hold +0.104 ns, 63.76 mW); the
power goal was then met, so its pending row went. S36 is ``make signoff``
in a fresh clone at commit 1ad2298 with an empty build folder, outside
the project's folder. It rebuilt layout L3 from synthesis (final.def
sha256 b1a7f2b6, the same as in the working tree), ran the sign-off
command on it with ref_hf at 10.172 ns and then the own checks, and make
exited 0 after 73 minutes. Its check lines are below, with the times left
out.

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

The figures of S36 are those of S35: power 63.756 mW, setup
+0.13277 ns, hold +0.10393 ns, 27,966 synthesized cells, 67,566 timed
endpoints, 47 exceptions. The static drop is 0.77 mV (0.043%) on VSS and
0.64 mV on VDD. ``signoff lock`` passed in the working tree at 1ad2298.
A later commit folds the tree stage's two tap splits into one procedure;
the flow rebuilt the same layout from it (final.def b1a7f2b6, netlist
sha256 a9ceed7d), and CI passed at that commit (8 passed, 0 failed).

9. Not done or not checked
==========================

* The plan's 3.3 ns insertion is missed in both modes (section 3.2).
* The gate copy's setup miss in the fast timed switch run at 98.304 MHz
  was not traced to a reset assertion (section 6). Run V1 traced it later
  to the core reset assertion and found it harmless (run record of V1).
* Three focusing-stage index mutants are killed only through the unknown
  power-on index, which a two-state simulator would not carry. Runs Q1 to
  Z2 found later that from a zero start the locked bench still kills two
  of them, and the first and last element testbench kills the third,
  first_index_on_own_valid (run record of Q1 to Z2, section 5).
* The sample input's gates, the lanes' gates and the tree's sizes were
  left as they were, since the goal was met without them.
* The power figures rest on the assumed 3 mW for each SRAM and on
  activity without cell delays, as in every release.
