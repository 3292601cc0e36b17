===============================
First placements of the full RTL
===============================

1. Runs P2 to P6
================

The full RTL was synthesized (34,368 cells, 10,417 registers) and taken
through detailed placement five times while the flow was brought up. The
figures are listed in the run log.

2. SRAM capture flops (P2 to P3)
================================

In P2 the placer moved the SRAM read capture flops up to 1,653 um from
their macro's data pins, against the 150 um that the half-cycle read path
allows. Global placement now holds each capture flop in the two rows in
front of its data pin before legalization, and the timing stage fails if
any lies further than 150 um. In P3 every capture flop was within 18 um.

3. Clock root (P3 to P4)
========================

The placer had put the clock mux and the test muxes at the west end, near
the AHB logic, at x = 400 um. The clock root is now held in a 30 um region
in the middle channel of the north row, where the plan puts the core root.

4. Lane regions (P5, reverted)
==============================

P5 put each lane in an exclusive region below its history bank. Synthesis
had flattened the lanes, so only their registers could be found by name;
the lane logic stayed outside, the legalizer pushed history capture flops
out to 225 um, and setup went to -0.248 ns in both modes. The regions were
removed (P6). The lanes still gather near the tap store, which is open.

5. Result (P6)
==============

The table below compares the first and the last of these runs.

==============================  =========  =========
Figure                          P2         P6
==============================  =========  =========
WNS hf (ns)                     +0.318     +0.280
WNS lf (ns)                     +0.520     +0.672
Capture flop distance (um)      1,653      18
Utilization placed (%)          --         46.77
Global route overflow           not run    0
==============================  =========  =========

The worst lf path in P6 is the recovery check of hresetn into the core
side's reset synchronizer, whose budget is about 1 ns after the 11 ns
input delay. Hold, the other corners and parasitics were not checked.
