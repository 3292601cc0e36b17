=============================================
Lane placement and the bus reset synchronizer
=============================================

1. Runs P7 to P9
================

Each MAC lane is now placed in the band below the history bank that it
reads, and the core-side reset synchronizer of hresetn is placed beside
its pin. P7 was a first try of the lane boxes on 63dab38 (working tree).
P8 repeats the flow of P6 on fc92a9f, so that P9 can be compared with it
on the same RTL. All figures are at the slow corner with ideal clocks.

2. Lane names (cause)
=====================

In P6 synthesis flattened the design and named every gate by a number
alone, so a lane could be found by its registers only (245 cells of about
2,000). The placer pulled the lane registers towards the tap store and
the beamformer, and the east third of the band stayed almost empty. In
P8 all four lanes lie between x = 1,023 um and 4,375 um, and lane 3 sits
more than 200 um west of its bank.

Synthesis now keeps mac_lane as a module and writes the netlist flat with
the module path in every gate name (g_lane[0].u_lane._12_). The registers
keep their names. Only the cell-kind suffix of the 24 lane control flops
with an asynchronous reset changes (in_valid$_DFF_PP0_ becomes
in_valid$_DFF_PN0_), and their output nets are unchanged. Between 1,650
and 1,850 gates of each lane now carry the lane path.

3. Lane boxes (fix)
===================

Global placement creates one guide region for each lane, centered under
its bank and 10 um below the bank halo, so that the two rows of capture
flops stay free. The router's legalizer keeps every other cell out of a
region of any type, guides included, and repair buffers on a lane's nets
join its region. The box is therefore sized from the lane's own area, so
that the rest of the band stays open.

In P7 each box spanned the whole bank (683 um) and was 65 um high. Setup
looked good at placement (hf +0.399 ns) but fell to -0.76 ns with the
wires of the global route, on paths inside the multipliers of lane 1. The
boxes are now 160 um high and as wide as lane_fill requires. The table
below gives setup in mode hf for three placement seeds on fc92a9f, as
placement estimate / global route estimate (ns), and the overflow of the
first global route pass.

=================  ===============  ===============  ===============  ==========================
Lane boxes         Seed 1           Seed 3           Seed 7           First-pass overflow
=================  ===============  ===============  ===============  ==========================
none (as P6)       +0.092 / -0.121  +0.273 / +0.096  +0.657 / +0.143  5,257 / 5,447 / 4,235
lane_fill 0.45     +0.288 / -0.041  +0.231 / -0.050  +0.254 / +0.071  2,879 / 3,573 / 2,668
lane_fill 0.60     +0.989 / +0.659  +0.209 / -0.056  +0.818 / +0.392  4,152 / 4,667 / 4,515
lane_fill 0.70     +0.384 / +0.012  not run          +0.140 / -0.120  4,211 / not run / 4,254
=================  ===============  ===============  ===============  ==========================

The seeds move setup by up to 0.7 ns, so a single run decides little.
lane_fill 0.60 was kept, because it gave the best mean with global route
wires (+0.33 ns against +0.04 ns without boxes), although seed 3 came out
0.15 ns worse than without boxes. After repair the lanes fill 0.63 to
0.66 of their boxes. The four boxes take about 130,000 um2, under 9% of
the band between the macro rows.

4. hresetn into the core
========================

hresetn is timed like the AHB inputs, with an input delay of 11 ns, and
the path into u_cdc.u_bus_reset_sync falls under the 12 ns bound of the
hclk to core crossings. With the recovery time of the flop this leaves
about 1.3 ns for the wire. In P8 the synchronizer sat at x = 405 um, 405
um from its pin, behind two buffers of the hresetn tree (0.8 ns), and
the slack was +0.407 ns (+0.873 ns with seed 7). Global placement now
holds the two flops in a 20 um box beside the pin, where the pin drives
them directly, and the slack is +1.272 ns in every seed. That is within
0.1 ns of the most the bound allows, so any buffer that hold repair adds
on hresetn ahead of these flops will use up the margin.

5. Result (P8 and P9)
=====================

The figures of the summary report of both runs (seed 1, fc92a9f) are
listed below.

==========================================  ====================  ====================
Figure                                      P8                    P9
==========================================  ====================  ====================
WNS hf, placement estimate (ns)             +0.092                +0.989
WNS lf, placement estimate (ns)             +0.407                +1.272
WNS hf, global route estimate (ns)          -0.121                +0.659
WNS lf, global route estimate (ns)          +0.359                +1.278
TNS (ns)                                    0                     0
Global route overflow, final                0                     0
Global route overflow, first pass (tracks)  5,257 on 3,602 edges  4,152 on 2,629 edges
Global route wire length (m)                2.82                  3.21
Placed cells, of which buffers              42,174, 4,249         42,619, 4,567
Utilization                                 0.4676                0.4687
Capture flop distance, largest (um)         17.6                  16.5
hresetn to core reset synchronizer (ns)     +0.407                +1.272
==========================================  ====================  ====================

The lane table of the P9 summary is repeated below (um). In P8 the same
table holds the lane registers only, and 944 of the 980 lie outside their
bank.

=========  =====  ====================  ==============  ====================
Lane       Cells  x                     y               Bank x
=========  =====  ====================  ==============  ====================
lane 0     2,097  511.1 to 721.3        525.0 to 685.4  274.6 to 957.7
lane 1     1,895  1,461.0 to 1,659.2    525.0 to 685.4  1,218.5 to 1,901.6
lane 2     1,948  3,885.6 to 4,084.8    525.0 to 685.4  3,643.7 to 4,326.8
lane 3     1,924  4,829.5 to 5,028.7    525.0 to 685.4  4,587.6 to 5,270.7
=========  =====  ====================  ==============  ====================

The wires grow by 14% because each lane now reaches the tap store and
the beamformer from under its own bank. The worst path with global
route wires moved from the accumulate of lane 3 to the rotation
multiplier of the focusing engine (cosine to product_qc).

6. Open and unchecked
=====================

* The tap word registers stay beside the tap banks (x = 2,531 and
  2,556 um), not near lanes 1 and 2 as planned. The hops to lane 0 and
  lane 3 are about 1.9 and 2.4 mm, against the 1.5 mm of the budget.
* The lane regions stay in the database. How the clock tree builder and
  later repairs place their cells in them is not yet seen.
* Hold, the other corners, the clock tree and extracted parasitics were
  not checked. The equivalence check and the sign-off RTL check were not
  run on the new netlist.
