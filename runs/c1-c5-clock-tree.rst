===============================
Core clock tree (runs C1 to C5)
===============================

1. Runs
=======

C1 built the clock tree with the tree builder alone from the core clock
root. C2 built the designed trunk of the design specification, section
10.1, on the same placement, and C3 repeated C2 on the placement of
commit eb61f75 with stitched scan chains. Each run repaired setup and hold
at the slow and fast corners. The figures are taken with the wires
estimated from the placement, at ss_100C_1v60 with the late derate of the
constraints for the tree and at the corner named for slack.

2. Tree builder alone (C1)
==========================

From the root in the north channel the tree builder reached every core
register through 11 to 18 buffers. The insertion was 4.35 ns in C1 and
4.75 ns on the stitched placement, against the limit of 3.8 ns.

3. Designed trunk (C2, C3)
==========================

The trunk starts at the core test mux and runs south to the band centre,
then as a binary H-tree east and west to eight tap points. Every tap
cell is four stages and about 2,430 um of wire from the root. The stages are
clkinv_16, because a clkbuf_16 stage driving the 1,380 um run to a quarter
point took 0.55 ns against 0.33 ns for the inverter, and the four
inversions keep the polarity. The trunk nets have double width and
spacing on met3 and met4. Each lane clock gate hangs from a stage-4 cell
of its own beside its tap cell. Left under the local tree, lane 1's gate
sat two levels down, and the tree builder padded the other 3,200 sinks
of that tap by 0.65 ns to match.

The tree builder balances each listed net on its own. The eight tap trees
came out between 0.5 ns and 1.9 ns from tap cell to register, so the
faster branches are brought to the slowest by delay cells at their roots.
The lines below are from the report of C3.

::

   latency target (ns)                      3.949
   core_trunk_4_0        82        3.949        3.949
   core_trunk_4_5        35        2.827        3.947
   core_trunk_4_7        20        2.543        3.820

The latest sink of C3 is reached as follows (mode hf).

=======================================  ==========
Part                                     Delay (ns)
=======================================  ==========
ref_hf port net, driver model included   0.23
mux and test mux, four nand2_4           0.60
trunk, four clkinv_16                    1.22
local tree, four clkbuf_16               1.65
=======================================  ==========

4. Result
=========

The table compares the tree builder alone with the designed trunk on the
stitched placement (C3). Slacks are the worst in one mode at one corner.

==================================  =================  =================
Figure                              Tree builder       Designed trunk
==================================  =================  =================
insertion max, hf / lf (ns)         4.755 / 4.750      3.964 / 3.981
insertion min, hf (ns)              4.383              3.743
skew, all core sinks (ns)           0.372              0.221
port registers from mean (ns)       0.006              0.018
setup hf, ss / ff (ns)              -3.077 / -1.162    +0.060 / +0.028
setup lf, ss / ff (ns)              +0.976 / +1.084    +0.060 / +1.089
hold hf, ss / ff (ns)               +0.272 / +0.102    -1.353 / -0.631
hold lf, ss / ff (ns)               +0.272 / +0.102    +0.313 / +0.098
core tree cells                     492                19 trunk, 11 pad, 667
hold cells                          491                451
==================================  =================  =================

On the placement before stitching, C1 and C2 gave an insertion of 4.345
and 3.833 ns in mode hf, a skew of 0.282 and 0.172 ns, and hf setup of
+0.041 and +0.478 ns at ss.

5. Open points
==============

The insertion misses 3.8 ns by 0.16 to 0.18 ns. Moving the clock root
from 200 um to 30 um below the north edge cut 0.10 ns in a trial on the
C2 placement (3.728 and 3.743 ns), because the port net then shrinks. The
local trees take four levels at about 0.42 ns each, where the budget of
the design specification allowed two levels under a clock gate. Most core
registers (9,300 of 10,300) have no clock gate.

The one failing hold endpoint in mode hf, and the failing setup endpoint
of C1, are the same scan chain link from u_clock_root.u_lf_sync.q (on
ref_lf) to the SCD pin of u_beam_out.entry[24][7] (on core_hf). The
merged constraints group ref_lf and core_hf as exclusive, so the repair
does not see it.

The figures rest on placement estimates. OpenROAD's estimate of the same
C3 database puts a sink 0.25 ns later, since it prices trunk wires by
the clock layer and not by the layers of the route. The routed tree has
not been measured.

5. Root depth (C4, C5)
======================

C4 moved the clock root from 200 um to 30 um below the north edge, where
the reference pins are, and put the hclk test mux beside its pin at the
west end. The insertion fell only to 3.873 ns (hf), and the skew over all
core sinks rose to 0.815 ns: the clock pin of g_history[3]'s macro, behind
its bank gate, came out 0.8 ns before the latest sink. C5 put the root
back at 200 um, kept the hclk root at the west end, and named the trunk
nets apart from their cells (the sign-off netlist reader refused a cell
and a net of one name). The figures below are from the clock report at
the slow corner with estimated wires.

==================================  =================  =================
Figure                              C4 (30 um)         C5 (200 um)
==================================  =================  =================
insertion max, hf / lf (ns)         3.873 / 3.882      3.825 / 3.837
insertion min, hf (ns)              3.058              3.593
skew, all core sinks (ns)           0.815              0.232
port registers from mean (ns)       0.005              0.011
worst setup, both corners (ns)      --                 +0.408
worst hold, both corners (ns)       --                 +0.101
hold cells                          521                425
==================================  =================  =================

The insertion of C5 is 0.025 ns (hf) and 0.037 ns (lf) over the limit of
3.8 ns, which stays open. The local trees under the taps take four
buffer levels, because 9,300 of the 10,300 core registers have no clock
gate and each tap drives 1,900 to 3,100 of them.
