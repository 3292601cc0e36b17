===================================================================
Release 1.3: power recovery by clock gating (runs G1 to S31)
===================================================================

1. Change
=========

Release 1.3 is a new base layout of the release 1.2 function, with the
same ports, outline, pin edges and macro places (its pins, one spare
cluster and the revision ties are placed anew, release history, section 5).
It reads 94.4 mW on the sustained HF workload in release 1.2 (run S23),
and the goal is 85 mW. The register activity table (runs/register_activity.rst,
generated from layout M1) shows where the power went: 10,420 registers
took 34.4 mW, 95% of it clock-pin power, and 9,108 of them in 216 of the
241 groups hold in more than 90% of the cycles. Only the lanes had a clock
gate. The change lets synthesis turn the load enables that the RTL already
has into clock gates, and rebuilds the clock tree around them.

The RTL loses one thing. The reset synchronizers bypassed themselves in
test mode (``rst_n_out = test_mode ? rst_n_in : second``), and synthesis
gates no clock behind a register whose asynchronous clear an input reaches
through logic. With the bypass in the RTL it gated 354 bits, and 8,496
without it. The bypass is now put in by the scan stage, as a mux2 on each
synchronizer output with test_mode on its select, so the layout keeps the
behaviour of release 1.2 in every mode. No register of the RTL changed
its enable, so no register holds a value in a cycle where release 1.2
would have loaded one, and the function, the register map and ID
(0x554D_0102) are those of release 1.2.

2. Runs
=======

The runs below led to the released layout. G runs are layout runs of the
flow; S runs are sign-off runs, some of them of a few checks (``--only``).
Latency targets are the clock tree stage's estimate at ss; insertion and
skew are the clock report on the extracted layout.

=====  ============================================  ==============================================
Run    Change                                        Result
=====  ============================================  ==============================================
G1     synthesis of the 1.2 RTL with clock gating    354 bits gated, 1,272 with an untimed enable;
                                                     8,784 once the reset bypass left the RTL
G2     first gated layout, every gate on a branch    latency target 6.089 ns, 3,440 hold buffers;
       of its own as the lane gates have             stopped at the tree
G3     small gates on the taps' local trees          5.331 ns: synthesis had put 240 lane bits
                                                     behind a second gate inside the lane gate
G4     synthesis with -not_behind_gates              no gate at all: the glitch-free mux counts as
                                                     a gate in front of the whole core
G5     lanes left out of clock gating                5.467 ns: one gate drove 15 registers across
                                                     the strip at 2.65 ns of slew
G6     each gate copied per compact group            3.733 ns
G7     taps split above 400 sinks                    3.445 ns; routed, 0 DRC
S26    power, slack, clocks, electrical on G7        61.6 mW; setup -0.951 ns on a scan path from
                                                     a falling ref_lf flop into the core; clock
                                                     slew 342 ps on 5,533 pins (limit 150 ps)
G8     branch flops stitched before bus flops,       routed
       sdlclkp_4, groups of 16 in 80 um
S27    as S26, on G8                                 64.0 mW, setup +0.673 ns, hold +0.120 ns;
                                                     clock slew 178 ps on 64 pins; skew 0.655 ns
G9     groups of 12 in 60 um, early leaves padded    target 3.519 ns, skew 0.846 ns
S28    as S26, on G9                                 67.2 mW, clocks pass
G10    groups of 16 in 80 um, heavy gates split,     insertion 3.533/3.564 ns, skew 0.593 ns
       leaves padded within 0.25 ns of the target
S29    as S26, on G10                                67.6 mW, slack and clocks pass; one scan
                                                     enable branch at 0.795 ns of slew
G11    10% more slew margin in the routed repair     electrical, slack and clocks pass (S30)
S31    ``make signoff`` in a fresh clone             see section 5
=====  ============================================  ==============================================

3. Causes and fixes
===================

G1. The clock gating of synthesis left the recursion ring, the beam FIFO and the
sample buffers ungated, and said nothing of them beyond "no enable can be
taken" when asked for the ring alone. A build of the beamformer as its own
top gated 6,738 bits. Trials at the top narrowed it to the core reset:
``assign core_rst_n = rst_n`` gated 8,635 bits, and the synchronizer
without its test-mode mux 8,784. Neither a cell instance for the mux nor
``set_reset_inputs`` nor input delays on test_mode helped. The bypass went
to the scan stage (flow/scan.tcl), which also takes the test enable of
every inferred gate to scan_en, since synthesis ties it low.

G2 to G7. The tree builder of release 1.2 hung every gate with more than
two loads on a branch of its own, fed ahead of its tap. With 598 gates
that gave 6.1 ns. The inferred gates now sit on the taps' local trees one
level above the flops, in the place of a leaf buffer, and only gates of
more than 64 loads (the lanes) keep a branch. Synthesis had also gated
240 lane bits behind the lane gate, two gates deep, which made the lanes
the latest sinks by 1 ns; ``-not_behind_gates`` removed every gate, so the
lanes are left out by name. Synthesis groups the bits of an enable with no
regard to place: clockgate$_444 drove 15 hold registers of the delay
writer spread over the strip. The tree stage now copies each gate until
every copy drives a compact group and puts it at the group's centre
(1,300 copies of 581 gates at 16 in 80 um). The taps split above 400
sinks, against 1,400 before, because a gate and its group weigh more
than a register.

S26, G8. The scan stitch had joined the reference branch flops (hf, lf)
straight to core flops in one chain, since no bus flop lay in that slice.
The scan data path from the falling ref_lf edge into core_hf was then timed
as one of a few picoseconds in mode hf. The stitch now moves the branch
flops to the nearest slice with bus flops, so they hand over to hclk as in
release 1.2. The clock-pin slew came from sdlclkp_2 gates driving 16
registers; sdlclkp_4 and groups within 80 um brought it to 178 ps on 64
pins.

G9, G10. Inside a tap's tree a register behind a gate sees the gate where
another sees a leaf buffer, and the two differ by up to 0.3 ns, so the
skew reached 0.655 ns. Smaller groups (G9) fixed the slew but added gates
and made the skew worse (0.846 ns). G10 keeps groups of 16 in 80 um, splits
the group of any gate whose output slew at ss passes 0.25 ns (six gates),
and pads every leaf of the tree that arrives more than 0.25 ns ahead of
the target with delay cells at its input, the same cells that the branch
pads use. The skew came to 0.593 ns against the limit of 0.6 ns.

S29, G11. The repair of the routed layout added a buffer on a scan_en
branch to a gate that the tree stage had moved 340 um away, and the
router took that net round a congested stretch at 2.6 times its length
(0.795 ns of slew). The repair now works to 30% margin on slew, against
20% before.

4. ECO check
============

The review of release 1.2 found that the ECO stage's check read the hold
of the HWDATA[3] delay line on draft D2 as +0.105 ns where sign-off read
+0.023 ns, and took it for a missing early derate. No derate was missing:
each mode's constraints, written back from the check's session, hold the
5% early and late derates on cells and nets, 10% on the SRAMs and the
clock uncertainty, and removing them moves the figure by what 5% gives.
The gap came from the layout tool's own timing. The hold of the HWDATA[6]
line on M1 (ahb_hwdata[6] to spare_5_sdfrtp/D, ff, mode hf) was timed four
ways, with the results below.

===========================================  ==========
Timing                                       Hold (ns)
===========================================  ==========
earlier check, layout tool's extraction      +0.293
layout tool's timer on sign-off's SPEF       +0.228
OpenROAD on sign-off's SPEF                  +0.202
sign-off                                     +0.202
===========================================  ==========

The layout tool's extraction reads 5% more capacitance than sign-off's at
ff and 10% more at ss, which slows the early data, and 18 to 21% less on
the hclk trunk, which brings the capture clock early (0.065 ns together).
Its timer takes the fastest output slew of a gate over its live inputs
only, where sign-off takes the tied inputs too, and every spare gate of a
delay line has tied inputs (0.026 ns). The check now times each mode and
corner in an OpenROAD session of its own (flow/eco_timing.tcl), which
extracts the edited DEF as sign-off does, and flow/eco_check.tcl judges
the figures in tclsh. The check also stops if a mode lacks a design-wide
derate or a clock's uncertainty, and was seen to stop on an hf.sdc that
does not source environment.sdc.

The check's SPEF of M1 and D2 equals sign-off's but for the date line. On
M1 every setup and hold figure of a touched endpoint equals sign-off's
within 3 fs (185 setup and 46 hold paths at ss, 185 and 79 at ff; none
kinder). The tightest nets are listed below (ns).

=================================  ============  =========  ========
Path                               Old check     New check  Sign-off
=================================  ============  =========  ========
net7309, setup at ss               +0.109        +0.139     +0.139
HWDATA[6] line, hold at ff         +0.293        +0.202     +0.202
switch_done, hold at ss            +1.264        +1.201     +1.201
D2, HWDATA[3] line, hold at ff     +0.105        +0.023     +0.023
=================================  ============  =========  ========

Where sign-off's worst path at an endpoint starts elsewhere, it has no
figure for the check's own path; those rest on the equal SPEF and on
OpenROAD giving sign-off's worst slack at all 204 endpoints of M1 and 207
of D2 within 3 fs. The reference list of release 1.1 still passes, and
trial T1 on release 1.1 is now stopped on slew alone (1.351 to 1.419 ns at
ss, sign-off's own figures): its load on irq_enable[1] reads 0.109 pF
against 0.1154 pF, as sign-off read it, where the layout tool read 0.1218
pF. The six sessions take 8 to 11 minutes for a list, against about 2
before, since each extracts the whole block.

5. Results
==========

The power of the HF workload before and after is listed below, from
sign-off's groups (run S23 on M1, run S31R on G11) and from the project's
own report (``make power``) on the same layouts, which reads the clock pins
of the registers apart from their data.

==================================  ==========  ==========  ==========  ==========
Figure (mW)                         M1, S23     G11, S31R   M1, own     G11, own
==================================  ==========  ==========  ==========  ==========
total                               94.42       67.57       95.22       67.95
SRAMs, with 3 mW each               34.74       34.74       34.74       34.74
clock network                       19.01       18.55       19.64       18.80
registers                           34.43       8.70        34.47       8.74
  of which clock pins               --          --          32.97       7.31
combinational logic                 6.24        5.57        6.36        5.67
==================================  ==========  ==========  ==========  ==========

The registers carry 25.7 mW less. The clock network carries about as
much as before: the tree reaches fewer registers, but its 1,447 gates and
805 leaf delay cells take that back. The focusing engine drops from 31.5 to
15.8 mW and the beam output from 5.6 to 1.0 mW (release history, section
5.1). The register activity table of G11 (runs/register_activity_1_3.rst,
generated from the own report's activity) shows the registers gated in
78.9% of their cycles on average, the recursion ring in 90.7%, the beam
FIFO in 95.3% and the sample buffers in 95.9%.

The clock and timing figures of G11 are listed below beside those of M1.
The worst setup slack moved from the read of STATUS.SWITCHING (+0.139 ns
in release 1.2) to a recursion ring load (sweep_active to ring_p[31][31], hf, ss), and the worst hold slack from an hclk path
(+0.120 ns) to a ring shift (ring_d[1][14] to ring_d[0][14], hf, ff).

=====================================  =================  =================
Figure                                 M1 (S23)           G11 (S31)
=====================================  =================  =================
setup slack, worst                     +0.139 ns          +0.495 ns
hold slack, worst                      +0.120 ns          +0.122 ns
core insertion hf / lf, ss             3.520 / 3.536 ns   3.533 / 3.564 ns
core skew                              0.469 ns           0.593 ns
port registers from their mean         0.043 ns           0.112 ns
synthesized cells                      34,636             26,157
placed cells                           44,997             38,348
clock gates (and copies)               13                 13 and 1,447
registers behind a gate                976                9,472
=====================================  =================  =================

The enables into the gates meet setup and hold in modes hf and lf at both
corners (``make gate-paths``): the worst setup is +2.507 ns
(hf, ss, from the RUN bit of CORE_CONTROL) and the worst hold +0.308 ns (hf,
ff, from an SRAM read_pending flop), over 1,460 gates.

6. Not done
===========

The data-path items of the plan were not tried, because the goal was met
by clock gating with 17 mW to spare: holding the inputs of idle
multipliers and adders still (the logic of the whole block takes 5.6 mW),
asserting the SRAM chip selects only on used accesses (the Liberty power
of the nine macros is 7.7 mW beside the assumed 27 mW) and downsizing
cells after routing. The stages of the focusing engine (weight,
stage_index, phase, fraction and the products, 659 bits that are gated in
11% of the cycles) got no load enable of their own behind their valids,
and keep 1.9 mW of register clock power; the RTL is that of release 1.2.

7. Metal changes on the new base
================================

``make metal-eco`` runs on layout G11 with the OpenROAD timing of section
4. The list with no change, eco/reference_1_3.eco (20 nets of the AHB
register file, one pin of each taken off and put back), passes at ss and
ff with 0 of 63 lines failing; the router rerouted those nets and moved
one other, the netlist equals the base's, and the GDS layers below mcon
match (29 layer pairs). ``make eco-reference`` requires all of that, and
was seen to stop on a list that swaps two inputs of one gate, which the
timing check passes. Trial T1, retargeted to G11's names
(eco/trial_t1_1_3.eco), is stopped at ss on its two lengthened
IRQ_ENABLE nets (0.822 and 0.804 ns of slew against 0.75 ns); ``make
eco-trial`` requires that stop. Its margin is 0.05 to 0.07 ns, against
0.7 ns on release 1.1, because cluster 11 now lies about 280 um from the
IRQ_ENABLE registers.

8. Sign-off
===========

S31 is ``make signoff`` in a fresh clone at commit a97d22a with an empty
build folder, outside the project's folder. It rebuilt layout G11 from
synthesis (final.def sha256 95a195d2, the same as in the working tree),
ran the sign-off command on it and then the own checks, and make exited 0
after 87 minutes. Its check lines are below, with the times left out.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        78 of 78 items passed
   PASS  grid         7 of 7 items passed
   PASS  corners      15 of 15 items passed
   PASS  antenna      1 of 1 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       21 of 21 items passed
   PASS  sdc          35 of 35 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  placement    4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS umpqua_rlp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has no shared lock folder beside a clone outside the
project's folder and is not applicable there; ``signoff lock`` passed in
the working tree. The frozen check has nothing to judge, since release
1.3 is a new base. The own checks all passed: the floorplan check, npc,
the clock report (insertion 3.533 ns hf and 3.564 ns lf, skew 0.593 ns,
port spread 0.112 ns at ss), the scan trace and shift test (eight chains,
the longest 1,305 flops), the reset check on the routed netlist, the
switch test with unit delays, the SRAM read paths, the clock gate enables
(worst +2.507 ns setup at ss and +0.308 ns hold at ff) and the
equivalence of the synthesized netlist with the RTL (EQUIVALENT,
register by register). Sign-off's mutant draw kills 18 of 20 control
mutants, the two survivors being those of release 1.2.
