=======================================================
Release 1.1: spares, revision field (runs C16 to C19)
=======================================================

1. Change
=========

Release 1.1 adds 59 fixed spare clusters (944 spare cells and 59 ties,
9,228 um2, 1.7% of the standard-cell area) and a revision field in ID
whose eight bits each come from a tie cell of their own (specification,
section 14). ID reads 0x554D_0101. The core keeps the size of release 1.0.
The layout was rebuilt from synthesis and closed again in four runs,
each judged by ``signoff run --only slack,electrical,clocks`` on its
routed layout and by the project's clock report on the extracted layout.

=====  ===========  =========  =========  ========  ==========  ===============================================
Run    Layout       Setup ns   Hold ns    Overflow  Insertion   Sign-off checks (slack, electrical, clocks)
=====  ===========  =========  =========  ========  ==========  ===============================================
C15    release 1.0  +0.937     +0.128     210       3.599       pass (S9)
C16    spares in    +0.122     +0.065     92        3.587       electrical fails: clk0 slew of history 0 and 3
                                                                  0.771 and 0.770 ns at ss (S13)
C17    gates held   -0.977     +0.121     94        3.559       slack fails on ahb_hrdata[1]; clocks fail: 40
                                                                  registers at 0.154 ns slew at tt (S14)
C18    scenes       +0.184     +0.120     94        3.560       clocks fail: the same 40 registers (S15)
C19    leaf split   +0.181     +0.120     94        3.520       pass (S16)
=====  ===========  =========  =========  ========  ==========  ===============================================

Slacks are the worst over the three modes and corners of the sign-off
run. Insertion is the clock report's, mode hf at the slow corner on the
extracted layout. Overflow is the gcell count of the global route of the
placed layout.

2. Causes and fixes
===================

C16. The spare clusters moved placement enough that the clock gates of
history banks 0 and 3, which drive only their macro's clk0, were pulled
towards their lanes, 450 and 600 um from the pin. Global placement now
locks each SRAM clock gate just outside the halo in front of its clk0
pin, as it does the read capture registers.

C17. Setup on ahb_hrdata[1] failed by 0.977 ns. The path from the clock
root's enable synchronizer to the west edge had 1.8 ns of hold pads at
the slow corner: a dlygate4sd3_1 in place of the port buffer and three
more cells, put there by the hold repairs of mode shift, whose constraints
alone those stages read. At the fast corner the hclk root launches about
0.4 ns before the mean scan-clock arrival that the tester outputs count
from, so the short paths of core_rdata to the same port needed hold, and
the repair padded the shared end of the path. The repair of the routed
layout now times modes func and shift at both corners as four scenes, so
hold pads keep the functional setup slack.

C18. A leaf of 40 hclk and core registers at the west end read 0.154 ns
of clock slew at the typical corner, over the 0.15 ns limit. A first fix
in the tree stage, which rejected local-tree limit sets with more than
0.22 ns at the slow corner, changed most branches and left recovery on
the delay-bank enables at -0.573 ns before repair, so it was dropped. The
repair of the routed layout instead splits any clock leaf whose registers
read over 0.22 ns at the slow corner: a second driver of the same kind
takes the half of the registers furthest from the first. On C19 it split
three leaves of 40, 33 and 33 registers.

C19 closes every figure of release 1.0, as listed below.

=======================================  ===========  ============  ==============
Figure                                   Limit        C15 (1.0)     C19 (1.1)
=======================================  ===========  ============  ==============
core insertion hf / lf, extracted, ss    3.8 ns       3.599/3.619   3.520/3.536
core skew                                0.6 ns       0.482         0.469
port registers from their mean           0.3 ns       0.111         0.043
insertion at the fast corner             --           1.37-1.38     1.365-1.373
scan root means spread in shift, ss      --           0.015         0.148
global route overflow, gcells            --           210           94
=======================================  ===========  ============  ==============

The overflow of C15 lay at x 2,500 to 2,750 um in the band (137 gcells)
and over lane 1 at x 1,500 to 1,750 um (69). On C19 it is 44 and 34
gcells there, 94 in all, and no cluster lies in either box.

3. Record
=========

runs/signoff.csv was written by scripts/write_record.py from four
partial runs on C19 (final.def sha256 9c8bdf09), together run S17:
slack, electrical and clocks (S16); bench, size, routing and power; placement; and
exceptions, constrained, sdc and crossings, run after the ref_lf to
core_hf bound of mode hf was dropped (the new chains link each mux
enable synchronizer into hclk, which the reference bounds cover).

4. Sign-off run S18
===================

S18 is ``make signoff`` in a fresh clone at commit 9dcbf3d with an empty
build folder, at the pinned thread counts of the Makefile. It rebuilt
the design from synthesis to GDS in 76 minutes in all, and the layout
came out as C19 (final.def sha256 9c8bdf09, the same as in the build
folder used for closure). The verdict lines are below.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  crossings    15 of 15 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  antenna      1 of 1 items passed, 382 s
   PASS  grid         7 of 7 items passed, 394 s
   PASS  parasitics   3 of 3 items passed, 414 s
   PASS  electrical   28 of 28 items passed, 415 s
   PASS  slack        78 of 78 items passed, 435 s
   PASS  corners      15 of 15 items passed, 498 s
   PASS  macros       11 of 11 items passed, 709 s
   PASS  gatesim      20 of 20 items passed, 783 s
   PASS  power        5 of 5 items passed, 816 s
   PASS  routing      6 of 6 items passed, 835 s
   PASS  constrained  26 of 26 items passed, 847 s
   PASS  exceptions   3 of 3 items passed, 848 s
   PASS  clocks       21 of 21 items passed, 848 s
   PASS  sdc          35 of 35 items passed, 852 s
   PASS  placement    4 of 4 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 921 s
   PASS  ir           2 of 2 items passed, 992 s
   PASS  rtl          7 of 7 items passed, 1366 s
   PASS  lvs          11 of 11 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 4239 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS umpqua_rlp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: PASS

The record check passed 17 of 17 items against runs/signoff.csv of
run S17. The own checks passed: the floorplan check on the routed layout
(spares as placed and tied, 300 um reach, revision ties), the npc.2
abutment check, the clock report (3.520 and 3.536 ns), the scan shift
through eight chains, the four-state reset check, the switch test with
unit delays and the SRAM path report. The static drop is 0.662 mV
(0.037%) on the HF workload, and the power 94.40 mW at tt.
