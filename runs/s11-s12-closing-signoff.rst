=====================================
Closing sign-off (runs S11 and S12)
=====================================

1. Runs
=======

Both runs are ``make signoff`` in a fresh clone with an empty build
folder, at the pinned thread counts of the Makefile (eight threads for
the layout stages, ``-j 10`` for the sign-off command). Each rebuilt the
design from synthesis to GDS and then ran every sign-off check and every
own check.

=====  =======  ===========================  ===================  ==========  ===========
Run    Commit   Command                      Verdict              Own checks  Wall time
=====  =======  ===========================  ===================  ==========  ===========
S11    d15d239  make signoff                 SIGNOFF PASS         PASS        72 min
S12    e7db40f  make signoff                 SIGNOFF PASS         PASS        74 min
                SIGNOFF_FLAGS=--release      (release)
=====  =======  ===========================  ===================  ==========  ===========

The rebuilt layout of S11 is C15: its final.def has the sha256
133e5787 of C15 in the build folder used for closure, so the figures of
runs/signoff.csv (run S10, same layout) held, and the record check passed
17 of 17 items.

2. Run S11
==========

The verdict lines of S11 are below.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  bench        16 of 16 items passed, 89 s
   PASS  crossings    15 of 15 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 319 s
   PASS  antenna      1 of 1 items passed, 356 s
   PASS  grid         7 of 7 items passed, 379 s
   PASS  parasitics   3 of 3 items passed, 518 s
   PASS  electrical   28 of 28 items passed, 528 s
   PASS  macros       11 of 11 items passed, 540 s
   PASS  slack        78 of 78 items passed, 550 s
   PASS  gatesim      20 of 20 items passed, 550 s
   PASS  power        5 of 5 items passed, 578 s
   PASS  corners      15 of 15 items passed, 601 s
   PASS  clocks       21 of 21 items passed, 709 s
   PASS  constrained  26 of 26 items passed, 710 s
   PASS  exceptions   3 of 3 items passed, 713 s
   PASS  sdc          35 of 35 items passed, 714 s
   PASS  routing      6 of 6 items passed, 718 s
   PASS  ir           2 of 2 items passed, 740 s
   PASS  placement    4 of 4 items passed, 740 s
   PASS  mutants      2 of 2 items passed, 768 s
   PASS  rtl          7 of 7 items passed, 1310 s
   PASS  lvs          11 of 11 items passed, 1968 s
   PASS  drc          3 of 3 items passed, 4012 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_hf_mac_cycles=448 bench_lf_mac_cycles=960 synth_cells=34424
     die_area_um2=6.2746e+06 core_area_um2=6.0953e+06 cell_area_um2=5.406e+05
     wire_length_um=2.596e+06 power_mw=94.215 period_ns=12.207
     setup_slack_ns=0.93703 hold_slack_ns=0.12781 timed_endpoints=64851
     exceptions=47 excepted_endpoints=450 max_delays_ns=12
   SIGNOFF PASS umpqua_rlp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its main figures, from the run's report, are listed below.

====================================  ==============================
Figure                                Value
====================================  ==============================
setup slack, every mode and corner    +0.937 ns
hold slack, every mode and corner     +0.128 ns
power, sustained HF workload, tt      94.22 mW (SRAMs 34.74 mW, of
                                      which 27 mW assumed)
static IR drop, fed at met5 pins      0.037% (0.662 mV)
DRC markers                           0
placed cells, utilization             44,785, 47.30%
wire length                           2.596 m, 408,938 vias
line and branch coverage              99.47%, 99.03%
====================================  ==============================

The own checks that followed all passed:

::

   FLOORPLAN CHECK PASSED
   NPC CHECK PASSED
   hf    slow   10308      3.599      3.117   0.482     78      3.430      0.111  pass
   lf    slow   10308      3.619      3.137   0.482     78      3.450      0.111  pass
   hf    fast   10308      1.373      1.158   0.215     78      1.276      0.049  pass
   lf    fast   10308      1.381      1.166   0.215     78      1.284      0.049  pass
   SCAN PASS
   XCHECK PASS on build/xcheck/layout.v
   SWITCH PASS
   negative slack: 0 of 20 paths
   own checks: PASS

make itself exited 2. Its recipe compared the whole verdict line with
``SIGNOFF PASS``, while the line goes on with the counts. The recipe now
takes a line that starts with ``SIGNOFF PASS`` and a space, and was seen
to give 0 on S11's log and 1 on a SIGNOFF FAIL line and on a line reading
SIGNOFF PASSED.

3. Run S12
==========

S12 ran ``signoff run --release`` through ``make signoff`` in a fresh
clone at e7db40f, whose flow, constraints and configuration equal those
of d15d239, and rebuilt the same layout. Every check passed as in S11,
with the same figures, and make exited 0. The run's report marks it as a
release run. Its closing lines are below.

::

   PASS  drc          3 of 3 items passed, 4148 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_hf_mac_cycles=448 bench_lf_mac_cycles=960 synth_cells=34424
     die_area_um2=6.2746e+06 core_area_um2=6.0953e+06 cell_area_um2=5.406e+05
     wire_length_um=2.596e+06 power_mw=94.215 period_ns=12.207
     setup_slack_ns=0.93703 hold_slack_ns=0.12781 timed_endpoints=64851
     exceptions=47 excepted_endpoints=450 max_delays_ns=12
   SIGNOFF PASS umpqua_rlp: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks: PASS
   verdict: SIGNOFF PASS umpqua_rlp: 30 passed; not applicable: frozen, rebuilt, levels, faults

4. Not run in S11 and S12
=========================

The timed switch test (SDF of the extracted layout) is not one of the own
checks, because it misses by duty-cycle distortion, as listed in the
README. It ran on the same layout outside the sign-off run.
