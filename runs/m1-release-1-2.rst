============================================================
Release 1.2: switch-done interrupt in metal (runs M0 to S25)
============================================================

1. Change
=========

Release 1.2 adds STATUS[6] SWITCH_DONE and IRQ_ENABLE[3] and sets the
revision to 0x02, in metal alone on layout C19 of release 1.1
(release history, section 4.1). The base is rebuilt from the 1.1 RTL
(final.def sha256 9c8bdf09) and eco/release_1_2.eco is applied to it. The
runs below tried the edit lists through the ECO stage, whose own check
times every touched net at the slow and fast corners, and then through
the sign-off command on the changed layout.

=====  ==================================  ==============  =============================================
Run    Edit list                           Layout          Result
=====  ==================================  ==============  =============================================
M0     eco/reference_1_1.eco               C19 unchanged   check passes; the nets of the change timed as
                                                           they are in release 1.1
D1     eco/draft_switching_tap.eco         not written     check fails: setup -0.023 ns through the
                                                           switching net, on the worst read path
D2     eco/draft_first_form.eco            7f46667c        check passes: setup +0.109 ns, hold +0.105 ns
                                                           at ff, slew 0.637 ns at most
S21    sign-off on D2                      7f46667c        fails: rtl (the new registers unpaired),
                                                           frozen (start database unreadable); hold
                                                           +0.023 ns at ff on HWDATA[3]
K1     eco/trial_t1.eco                    not written     check fails: slew 1.45 to 1.58 ns at ss on
                                                           three nets, load over on one
M1     eco/release_1_2.eco                 76dfaefc        check passes: setup +0.109 ns, hold +0.293 ns
                                                           at ff, slew 0.656 ns at most
S22    sign-off on M1, 23 checks           76dfaefc        pass; writes runs/signoff.csv
S23    make signoff in a fresh clone       76dfaefc        see section 4
S24    make signoff in a fresh clone       76dfaefc        see section 4
S25    sign-off with the release bars      76dfaefc        see section 4
=====  ==================================  ==============  =============================================

The check's figures are the worst over the touched nets, modes hf, lf and
shift, with the stage's own extraction, which reads about 11% more wire
capacitance than sign-off's. The sign-off figures are the worst over the
three modes and corners.

2. Causes and fixes
===================

D1. The first list sampled SWITCHING where it is made, at the o31a_4
_18465_. That net lies on the worst path of release 1.1, the read of
STATUS.SWITCHING into ahb_hrdata[1], and the new branch took the path
from +0.156 ns (M0) to -0.023 ns. The released list rebuilds SWITCHING in
cluster 16 from the two synchronized enables and the live select, on the
repeaters that carry them along the strip, and costs that path 0.047 ns.

S21. Two misses on D2. The RTL check pairs registers by name, and could
pair none of the three spare registers, so every output and register fed
by them read as different (6,161 registers). The released list names the
registers' output nets after the RTL registers (u_ahb_regs.switching_q,
u_ahb_regs.switch_done, u_ahb_regs.irq_enable[3]), and the RTL check
then passed with the 446 random points of release 1.1. The frozen check
could not read the start database, which the layout tool writes in a
newer schema than sign-off reads; it starts from the 1.1 DEF now, and
passed on D2 in a run of its own. Sign-off read the HWDATA[3] delay
line's hold as +0.023 ns, where the stage's check read +0.105 ns. (The
cause given here at release 1.2, an early derate that the check leaves
out, was wrong: the check applied the derates, and the gap came from the
layout tool's own extraction and timer; runs/g1-s31-release-1-3.rst,
section 4.) Three stages of cluster 9 were added to
it, which moved its check figure from +0.105 to +0.539 ns.

K1. The checked stage stops trial T1 before it writes a layout::

   FAIL  u_ahb_regs.irq_enable[0] hf: slew 1.4521 ns at spare_11_xor2/A, limit 0.7500 ns
   FAIL  u_ahb_regs.irq_enable[1]: load 0.1218 pF on u_ahb_regs.irq_enable[1]$_DFFE_PN0P_/Q, limit 0.1154 pF
   FAIL  u_ahb_regs.irq_enable[1] hf: slew 1.5808 ns at spare_11_xor2/B, limit 0.7500 ns
   FAIL  trial_bit5 hf: slew 1.4467 ns at _18477_/B, limit 0.7500 ns

``make eco-trial`` now requires that stop. Sign-off had read 1.419 ns on
the worst of these nets (run S19).

3. Release layout M1
====================

The stage rerouted 104 nets of the 1.1 layout, changed no cell (375,780
compared) and moved no other wire. Router, DRC and antenna checks found
nothing. Its check passed at both corners on 106 nets; the table below
gives the nets that set its figures (slow corner for slew and setup,
fast for hold, mode hf).

==========================  ==========  ==========  ==========  ========================================
Net                         Slew ns     Setup ns    Hold ns     Role
==========================  ==========  ==========  ==========  ========================================
net7309                     0.383       +0.109      +1.224      enable into SWITCHING, worst read path
eco_switching_far           0.656       +13.276     +1.012      SWITCHING from cluster 16 to cluster 9
eco_hwdata6_delay_1         0.054       +7.948      +0.293      head of the HWDATA[6] delay line
eco_hwdata3_delay_1         0.055       +7.515      +0.539      head of the HWDATA[3] delay line
eco_read3                   0.190       +0.498      +2.219      read term of bit 3
eco_read6                   0.431       +0.526      +2.001      read term of bit 6
==========================  ==========  ==========  ==========  ========================================

The three registers use 66 of the 1,003 spares, in clusters 3, 5, 6, 7, 9
and 16; doc/spare_map.rst lists each spare used and what every cluster
has left. Scan chain 0 grows from 1,303 to 1,306 registers, with the new
registers at positions 26, 40 and 42 of the chain traced from M1, and the
scan shift test passes on the traced chains (20,912 bits, no error).
Both equivalence proofs are EQUIVALENT: the M1 netlist against the 1.2
RTL, and the C19 netlist against the 1.1 RTL. The base layers of M1's GDS
match those of C19's (29 layer and datatype pairs below mcon, 128 s).

The core clocks are those of C19 (clock report, extracted, ss): insertion
3.520 ns in hf and 3.536 ns in lf, skew 0.469 ns, port-register spread
0.043 ns. Of the new registers, spare_9_sdfrtp lies farthest from the
mean arrival of the hclk port registers, 0.097 ns later at ss (3.280
against 3.183 ns; limit 0.6 ns, sign-off clocks check of S22).

S22 ran every check but lock, design, coverage, mutants, DRC and LVS on
M1 and passed all 23, with setup +0.139 ns, hold +0.120 ns, 94.42 mW and
0.662 mV of drop. scripts/write_record.py wrote runs/signoff.csv from its
report.

4. Sign-off
===========

S23 is ``make signoff`` in a fresh clone at commit 3695fe1 with an empty
build folder, outside the project's folder. It rebuilt C19 from the 1.1
RTL (final.def sha256 9c8bdf09), applied the edit list (final.def sha256
76dfaefc, the same as M1), ran the sign-off command on the changed layout
and then the own checks, and make exited 0 after 76 minutes. Its check
lines are below, with the times left out.

::

   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        78 of 78 items passed
   PASS  corners      15 of 15 items passed
   PASS  macros       11 of 11 items passed
   PASS  frozen       6 of 6 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       21 of 21 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          35 of 35 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  power        5 of 5 items passed
   PASS  routing      6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS umpqua_rlp: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check has no shared lock folder beside a clone outside the
project's folder and is not applicable there; ``signoff run --only
lock`` passed in the working tree at commit 3695fe1. The own
checks all passed: the floorplan check with the edit list (66 spares
used, all named), npc, the clock report, the scan trace and shift test
(chain 0 of 1,306 flops), the reset check on the routed netlist, the
clock switch test, the SRAM paths, both equivalence proofs (EQUIVALENT)
and the base-layer compare (BASE LAYERS MATCH).

::

   own checks: PASS
   verdict: SIGNOFF PASS umpqua_rlp: 30 passed; not applicable: lock, rebuilt, levels, faults

S24 is the same ``make signoff`` in a fresh clone at commit 17e7e9e,
whose changes since 3695fe1 are documents and the layout picture only,
on a machine that had replaced the one of S23, again with an empty build
folder. It rebuilt the base with final.def sha256 9c8bdf09 and layout M1
with 76dfaefc, both the same as before, and gave the same verdict. Its
figures equal those that S22 wrote to runs/signoff.csv (setup +0.13898
ns, hold +0.11989 ns, 94.424 mW, 34,636 synthesized cells, 64,878 timed
endpoints). make exited 0 after 68 minutes.

::

   own checks: PASS
   verdict: SIGNOFF PASS umpqua_rlp: 30 passed; not applicable: lock, rebuilt, levels, faults

``signoff lock`` passed in the working tree at commit 17e7e9e (LOCK
PASS, none of the locked files missing or changed).

S25 is ``signoff run --release`` on the layout of S24 in the same clone,
which applies the release bars, under which any open item fails. It
passed with the same figures:

::

   SIGNOFF PASS umpqua_rlp: 30 passed; not applicable: lock, rebuilt, levels, faults
