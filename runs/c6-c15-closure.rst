==========================================
Closure of the sign-off misses (C6 to C15)
==========================================

1. Runs
=======

Run S3 ended with four classes of misses: core insertion over 3.8 ns, the
port skew of mode shift, the slew of the port 1 tie nets, and the sdc rows
of the AHB budgets, whose locked limit was corrected at the freeze. C6 to
C9 rebuilt the floorplan's ties, the core tree and the shift balance on
the frozen RTL (df14c78) and outline. Insertion is measured by the clock
report on the extracted layout (flow/extract.tcl, the RC rules and cut
resistances of sign-off) at the slow corner with the late derate, unless
the text says that wires are estimated.

====  ===========================================  ==================  =========  ===========  ========  ===========
Run   Change                                       Stage reached       Insertion  Overflow     Router    Cell area
                                                                       hf (ns)    (gcells)     markers   (um2)
====  ===========================================  ==================  =========  ===========  ========  ===========
S3    reference (commit bddc958)                   sign-off            4.139      441          0         535,769
C6    seven rows at the macros' outer edges,       clock tree          5.201 est  --           --        --
      first clustered local trees
C7    as C6, inner taps on the stage-2 runs,       detailed routing    3.454 est  1,946        1 open    --
      branches split above 1,400 sinks
C8    macros flush again, ties in the channels,    some sign-off       3.467      391          0         --
      core and hclk roots balanced in shift        checks (S4)
C9    as C8, a tie at every constant load, four    sign-off            3.513      441          0         531,761
      roots balanced in shift
====  ===========================================  ==================  =========  ===========  ========  ===========

"est" marks the tree stage's own figure with wires estimated from the
placement, which read about 0.2 ns under the extraction in S3 and C9. The
cell area is that of the routed logic cells, with taps (63,055 um2), fill
and decap left out. The die is 5,545.30 x 1,131.52 um (6.2747 mm2) in
every run, and utilization with taps and macros is 47.22% in S3 and 47.15%
in C9.

2. Core insertion
=================

The tree of S3 reached 4.139 ns. Its latest sink went through the
reference buffer (0.32 ns), the mux and test mux (0.51 ns), four trunk
inverters (1.16 ns), and five buffer levels that the tree builder put
under a tap of 3,125 registers (1.70 ns). The tree builder splits a tap's
area in two at every level, so a tap with many registers gets many
levels, and every other branch was padded up to it.

C6 replaced the tree builder under the core taps with local trees built
by clustering (leaves of up to 32 sinks within 150 um, then groups of
leaves). Its first tree reached 5.2 ns, for two reasons found in the
paths. The pin script looked for the middle channel one micron inside the
core edge, which the edge rows now filled, and put the reference pins
940 um west of the root (ref_hf buffer 0.77 ns, slew 0.89 ns). The lane
clock gates (sdlclkp_4) drove up to nine leaves across a lane (slew
0.70 ns, 0.82 ns). With the pins fixed and a buffer level under each
gate, the tap trees settled at three levels and 3.6 to 3.9 ns.

Tree-stage trials on C6's placement then judged the next changes with
estimated wires:

====================================================  ==================
Change                                                Latency target (ns)
====================================================  ==================
three levels, tap drives up to 6 buffers              3.883
gates drive up to 4 buffers                           3.651
extra tap inverters on the stage-3 nets               3.837
inner taps as buffers on the stage-2 runs             3.508
as above, inner segments split above 1,400 sinks      3.386
====================================================  ==================

Extra inverters on the stage-3 net loaded it with their large inputs and
slowed every branch behind it, lane 1's gate to 4.12 ns with the smallest
split, so they were dropped. A clkbuf_16 on the stage-2 run adds little
load, keeps the polarity, and skips stages 3 and 4 for the four inner
segments, which hold most registers. The split keeps every tap at two
local levels. Each branch also keeps the best of three sets of limits,
and the padding moved in front of the tap cell, since a delay cell at the
root of a tap net could not drive it.

C9's latest sink is a lane 1 register at 3.513 ns (hf) and 3.545 ns (lf),
skew 0.502 ns, port registers within 0.184 ns of their mean, and 1.355 to
1.369 ns at the fast corner. The tree stage added 373 hold buffers,
against 369 in S3.

3. Port 1 ties
==============

In S3 one tie cell of each value drove the port 1 pins of all nine macros
along the die margin, and 48 pins reached 0.963 ns of slew. One tie for
each load had been tried before and gave 74 pins over, because the
legalizer put the ties inside the core, far from the macro pins.

C6 and C7 moved every macro seven rows (19.04 um) in from the core edge,
and placed a fixed tie beside each group of pins. Five and six rows were
tried first: tapcell drops every row piece with less than 14 um free
beside a macro, so no row was left above the macros. Seven rows narrowed
the band by 38 um. Global routing overflowed in 1,946 gcells against 441
in S3, all around the band center (x 2,250 to 2,750 um), and the router
left one open at u_delay_odd.u_macro/addr1[7] after seven rounds, and
540 antenna violations that it did not get to.

C8 and C9 keep the macros flush. The grid stage groups the port 1 pins of each
macro by value and edge, and places a fixed tie for each group in the
nearest free row, a row clear of the halo and 6 um aside of the pins.
The outer-edge groups are reached from the channel at the macro's corner,
about 90 um away. Each tie keeps a free site on either side, held by a
placement blockage until fill. The floorplan check holds every port 1
pin within 140 um of its tie (96 of 96 in C9). S4, the slack, electrical,
clocks and sdc checks of sign-off on C8, then showed that the
other constant inputs shared one tie for each value across the die (the
first stages of the reset synchronizers reached 3.0 ns of slew), so each
such load now gets a tie of its own at the load (72 in C9).

4. Shift-mode port skew
=======================

In S3 the port registers behind the core root saw scan_clk about 2.3 ns
before those behind the hclk root, and sign-off reported 2.733 ns of port
skew at ss. The scan clock enters at the east edge, so the hclk root at
the west end is reached last. C7 delayed the scan leg of the core test
mux until the mean arrivals of the two groups met (gap -2.722 ns before,
-0.006 ns after). S4 then failed on one port register behind the ref_hf
branch's own test mux (5.64 ns at ss), whose synchronizers see scan_clk
at 3.8 ns. C9 balances all four roots to the latest, the hclk root:

==========  ===========  ===========  ==========
Root        Before (ns)  After (ns)   Delay cells
==========  ===========  ===========  ==========
core        6.155        9.984        5
hclk        10.008       9.992        0
ref_hf      4.219        10.020       7
ref_lf      4.200        9.966        7
==========  ===========  ===========  ==========

Shift hold repair then added 34 cells, and its worst hold slack is
0.101 ns at both corners.

5. npc.2
========

S2 had one npc.2 marker beside an and2_0. The nitride poly cut (NPC) of
most cells reaches their side edges, where it joins the NPC of an abutting
cell. Where the two shapes meet at different heights they leave a notch
under 0.27 um. Every abutting pair of the 177 cell types of S3 was merged
from the kit's layouts and checked for NPC space and notch (the method of
scripts/check_npc.py). Eleven pairs fail: and2_0 with one of decap_12,
o21ai_0, o21ai_1, a21boi_0, a32oi_1, buf_1 or clkbuf_1 on its left
(and2_0 has an NPC step 0.16 um from its left edge), and conb_1 beside
a21boi_0, a21boi_2, o21ai_0 or and3_1.

Padding and2_0 in every stage had once broken the stitch stage: a
different placement put a clkbuf_1 between the two stages of a mode
synchronizer, which the stitch stage did not take for a buffer. The stitch
stage now follows clock buffers as well. conb_1 and and2_0 are padded by
one site on both sides (the legalizer flips cells, so the left side can
be either) in detailed placement, the tree, the shift stage and the
router's antenna repair, and the fill stage puts a fill_1, which has no
NPC, in each free site beside them. scripts/check_npc.py checks every
abutting pair of the final DEF against the rule and fails on
tests/cases/npc_abutting.def. C9 passes with 372,771 abutting pairs of
6,815 kinds.

6. Repair on the extracted layout (C10 to C15)
==============================================

S5, the slack, electrical and clocks checks on C9, passed clocks and
failed two items. Shift hold at ff missed by 0.079 ns on two paths
between the hclk and core roots, where the shift stage had estimated
+0.101 ns. 153 pins broke the 0.75 ns slew limit at ss by up to 0.13 ns,
on repeater nets that the estimate had passed (a buf_8 at the end of a
1,546 um hop read 0.88 ns).

====  ===============================================  ==========================================
Run   Change                                           Result
====  ===============================================  ==========================================
C10   repairs keep 25% of the slew limit in hand       S6: 55 pins over (0.88 ns), shift hold
                                                       -0.091 ns at ff on 36 endpoints
C11   as C10, shift hold margin 0.40 ns, no wire       10,598 hold buffers in the shift stage,
      over 700 um                                      every chain link; not kept
C12   repair on the extracted layout (ECO stage),      two port 1 pins open at the router
      ties for groups of pins
C13   as C12, a tie for each port 1 pin                S7: 4 pins over (0.85 ns), setup -1.83 ns
                                                       on a scan link from ref_lf into the core
C14   as C13, the scan links between the idle          S8: slack passes, 4 pins over (0.85 ns)
      reference and the core bounded                   on the scan_en tree
C15   as C14, scan_en's tree repaired in the ECO       see the closing runs
      stage
====  ===============================================  ==========================================

The margin of C11 made the shift stage buffer every chain link, since
all chain links sit at the same hold slack, while only the paths between
roots were short. The error lies in the estimate of the long scan clock
net at the fast corner, so C12 added a stage that reads the routed and
filled layout with its own extracted parasitics at both corners, repairs
slew (20% in hand) and shift hold (0.05 ns in hand), legalizes only new
and resized cells, destroys the wires of their nets, routes those again
incrementally and fills. On C15 it started from +0.029 ns of shift hold
and six slew violations, and added or resized 266 cells on 448 nets,
with no router or antenna violation and no DRC marker after fill.

The repairs of C10 to C15 put repeaters on long hops, and the clock
report of C15 reads 3.599 ns (hf) and 3.619 ns (lf) at ss, 0.09 ns over
C9, with skew 0.482 ns, port registers within 0.111 ns of their mean,
and 1.373 to 1.381 ns at ff. The lines below are from its report.

::

   mode  corner  sinks insert max insert min    skew  ports  port mean  port sprd  result
   hf    slow   10308      3.599      3.117   0.482     78      3.430      0.111  pass
   lf    slow   10308      3.619      3.137   0.482     78      3.450      0.111  pass
   hf    fast   10308      1.373      1.158   0.215     78      1.276      0.049  pass
   lf    fast   10308      1.381      1.166   0.215     78      1.284      0.049  pass

In C12 the router twice left open two adjacent addr1 pins on the inner
edge of a 512x32 macro (addr1[7] and addr1[8], 0.3 um apart and off the
met4 tracks) that shared one tie net. In S3 each had had its own tie.
C13 gives every port 1 pin a tie of its own (96), two rows clear of the
halo and 15 um aside.

C13's setup miss was a scan link from u_clock_root.u_lf_sync.q into the
focus engine. In mode hf ref_lf clocks only that synchronizer, and the
link carries data only in shift, so mode hf bounds it by 12 ns like the
other crossings between clocks, and mode lf does the same for ref_hf. The
four slew misses of S8 were on the scan_en tree, which case analysis held
out of the ECO stage's repair (C15 releases scan_en and test_mode for the
repair, as the shift stage does).

7. Not checked
==============

The trials of section 2 ran the tree stage only, with estimated wires.
The tie placement was not tried with fewer than five edge rows. C7 was not
taken past detailed routing.
