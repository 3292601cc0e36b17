==============================
Umpqua-RLP integration notes
==============================

1. Block
========

Umpqua-RLP is the range-line processor of the side-scan sonar SoC. It sits
between the front end, which delivers decimated complex baseband of 16
receive elements, and the image line buffer, which takes four beam words
for every range cell. The host controls it over AHB-Lite on the fabric
clock. The block is one flat level (umpqua_rlp) in sky130hd with nine SRAM
macros. It is a strip of 5,545.30 x 1,131.52 um whose north edge faces the
front end and whose south edge faces the line buffer.

The block has four interfaces, listed below. What is seen at each port and
register is given in the interface specification.

====================  =====  ========  ================================================
Interface             Edge   Clock     Reference
====================  =====  ========  ================================================
sample input          north  core      interface specification, sections 2.1 and 2.2
beam output           south  core      interface specification, section 2.3
AHB-Lite control      west   hclk      interface specification, sections 2.4 and 3
test                  east   scan_clk  interface specification, section 2.6
====================  =====  ========  ================================================

The sample input is never back-pressured while the core is out of reset.
During a core reset s_axis_tready is low and a beat offered is not
accepted. The line buffer receives whole range cells only, except that a
core reset can end the cell being transferred; the first word after it
has beam_index 0.

These notes describe release 1.7, layout N4 of the run log (final.def
sha256 bd377b71, netlist 70ec49a7), signed off by run S45. N4 holds
28,656 synthesized cells and 38,185 placed cells besides the macros, taps,
fill and decap (S45). Of these, 1,003 are spare cells and their ties, and
none is in use. The sign-off figures of S45 are those of the record run
S44. The project's own runs on N4 are R7 and R8 (timing at 12.207 and
10.172 ns), W14 to W17 (power), Y3 and Y4 (timed switch tests), Z3 and Z4
(timed reset runs), Q4 (reset crossings), F2 (hand-off views) and K3
(metal changes), recorded in the run record of release 1.7. Runs V1, Q1,
Z1 and Z2 were made on L3, the layout of release 1.5, so their findings
are marked as those of L3. The RTL reset test of run X1 runs in CI.
Figures that rest on the typical-only SRAM views or on the assumed SRAM
power are marked as estimates. The README gives the final verdict, and the
release history the figures of earlier releases.

2. Hand-off views
=================

2.1 Building the views
----------------------

``make handoff`` first brings the release layout in build/flow up to date
(``make release``), then writes every view into build/handoff (make
variable HANDOFF_DIR) with the reports of the abstract and the model
check. The checksum list SHA256SUMS is written last, and only when every
model check passes. The views are never committed.

Each timing view is written in a session of its own with one mode and one
corner loaded. A model written with several corners loaded can take the
clock-to-output of the slow corner at the fast one, which hides hold misses
at the top.

2.2 Views
---------

The views of N4 (run F2) are listed below. The DEF copy has sha256
bd377b71 and the netlist 70ec49a7, the digests of N4 in the run record of
release 1.7, section 5. F2 wrote every view and report, and SHA256SUMS
after every model check had passed.

==================================  ====================================================
File                                Content
==================================  ====================================================
umpqua_rlp.odb, .def, .gds          copies of the routed database, DEF and merged GDS
umpqua_rlp.lef                      abstract with pins, antenna data and met5 straps
umpqua_rlp.v                        final netlist, 38,194 instances, the nine macros
                                    included, taps, fill and decap left out
umpqua_rlp_pg.v                     netlist with supply pins, all 369,713 instances,
                                    for LVS at the top
spef/umpqua_rlp_<corner>.spef       parasitics at ss, tt and ff, extracted with the
                                    rules and cut resistances of sign-off
lib/umpqua_rlp_<mode>_<corner>.lib  nine timing models (hf, lf and shift at each
                                    corner), propagated clocks, no input driving cell
sdc/umpqua_rlp_<mode>_<corner>.sdc  nine flat constraint sets, buf_4 input drivers
SHA256SUMS                          checksum of every view above, once every model
                                    check passes
reports/abstract.rpt                obstruction, straps, antenna data, unused pins
reports/model_<mode>_<corner>.rpt   each model against the block (section 2.5)
==================================  ====================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The hf and lf
constraint sets are the same at every corner. The shift sets differ by
corner, because the tester budget names the register nearest the mean
arrival of scan_clk, and that register depends on the corner.

2.3 Abstract and pins
---------------------

The abstract of N4 obstructs the whole die on nwell, pwell, li1 and met1 to
met4. The top can therefore route over the block on met5 alone, which holds
nothing but the supply straps (section 6), and reaches the block only at
its pins. The 187 signal pins are listed below by edge.

=====  =====  ====  ========================================  ======================
Edge   Layer  Pins  Ports                                     Span (um)
=====  =====  ====  ========================================  ======================
north  met2   43    ref_hf, ref_lf, rst_n, s_axis_*           x = 2,662.7 to 2,860.5
south  met2   36    beam_*                                    x = 2,662.7 to 2,839.4
west   met3   89    hclk, hresetn, ahb_*                      y = 20.7 to 620.5
east   met3   19    scan_clk, scan_en, scan_in, scan_out,     y = 20.7 to 1,107.4
                    test_mode
=====  =====  ====  ========================================  ======================

The abstract carries gate area on 97 inputs and diffusion area on the 79
outputs. Eleven inputs carry no antenna data because nothing inside
connects to them: ahb_haddr[1:0], ahb_htrans[0], s_axis_tdata[15:12] and
s_axis_tdata[31:28].

Every pin lies on the same edge and layer as on N1, but 136 of the 187
stand elsewhere along their edge (final.def of N1 and N4 compared). The
pins hclk, hresetn and scan_clk are held within 20 um of the centre of the
band between the macro rows (y = 565.76 um). hclk and scan_clk stand at
y = 585.14 um and hresetn at y = 547.06 um (pin report of N4). The west
pins moved by up to 74.8 um (hresetn), the east pins by up to 197.2 um
(scan_en), the south pins by up to 113.2 um and the north pins by up to
19.3 um. A top built on the abstract of an earlier release must take that
of N4.

2.4 Limits of the timing views
------------------------------

The setup and hold checks of the models include the block's derates, but
their clock-to-output and insertion do not, so the top must derate the
model like any cell (0.95 early, 1.05 late). Paths that the block bounds by
set_max_delay or a false path still appear as clocked arcs (hresetn to
ref_hf and ref_lf, the setup of rst_n, and scan_out in modes hf and lf),
and the top needs the same exceptions on them. The SRAM timing in the
views is an estimate (section 7).

2.5 Model check
---------------

The model check times the block in the model's mode and corner and
compares each port group with the model: setup and hold, early and late
clock-to-output, and insertion. It fails on an optimistic error over 10 ps,
a pessimistic error over 0.15 ns, an insertion error over 10 ps, an arc
without a partner, or a file it can't read. ``make model-check
CHECK_MODEL=FILE CHECK_MODE=hf CHECK_CORNER=slow`` checks any other model
into build/model_check/model_check.rpt and leaves build/handoff as ``make
handoff`` wrote it. The results on N4 (F2) are listed below.

=========================  =====  ===================================================
Models                     Arcs   Result
=========================  =====  ===================================================
hf and lf, every corner    622    pass, every arc within 10 ps
shift, ss_100C_1v60        676    pass, 22 arcs pessimistic by up to 0.081 ns
shift, tt_025C_1v80        676    pass, 21 arcs pessimistic by up to 0.040 ns
shift, ff_n40C_1v95        676    pass, 19 arcs pessimistic by up to 0.026 ns
=========================  =====  ===================================================

The pessimistic arcs are the setup and hold checks of the AHB control
inputs in mode shift (ahb_haddr, ahb_hready, ahb_hsel, ahb_hsize,
ahb_htrans and ahb_hwrite), and the early clock-to-output of ahb_hresp.
At ss the model asks up to 0.081 ns more hold and 0.029 ns more setup
than the block needs. The model writer times some cells too fast while
scan_en is held at 1 (o21ai, o21bai and a21o seen), and synthesis and
repair leave out the OR-AND-invert family, which gave the largest errors.
The model asks the top for more hold than the block needs, never less.
``make handoff`` writes SHA256SUMS over the views once every check has
passed.

3. Clocks
=========

3.1 Clock pins
--------------

The block takes four clocks from the SoC, listed below. The ref_hf period
is that of the 98.304 MHz grade (section 3.5).

========  ===========  =====  ===============  ==============================================
Pin       Period (ns)  Edge   Source           Clocks
========  ===========  =====  ===============  ==============================================
ref_hf    10.172       north  clock generator  core in mode hf, ref_hf synchronizers of the mux
ref_lf    13.020       north  clock generator  core in mode lf, ref_lf synchronizers of the mux
hclk      20.0         west   fabric           AHB slave, live clock select, hclk side of the
                                               clock-domain crossing
scan_clk  40.0         east   tester           every domain root, in test mode only
========  ===========  =====  ===============  ==============================================

Each reference passes a clock buffer 30 um below its pin, the glitch-free
mux and the core test mux in the gap between the tap banks, from where the
core tree runs. Both references must run whenever the block is powered,
because each clocks its own side of the mux, and a switch to or from a
stopped reference never completes (STATUS.SWITCHING stays at 1). The
references and hclk are asynchronous to each other. scan_clk may be held
low outside test.

3.2 Insertion
-------------

The insertion from each clock pin in the models of N4 is listed below
(ns), for a rising edge with no slew at the pin and no derate. A slow edge
at the 0.75 ns slew limit adds about 0.3 ns at ss. The earliest sinks
behind a reference pin are the synchronizers of the clock mux, and the
reference that is not selected clocks nothing else.

========  ======  ======================  ==============  ============  ============
Pin       Mode    Sinks                   ss min, max     tt min, max   ff min, max
========  ======  ======================  ==============  ============  ============
ref_hf    hf      core and synchronizers  0.918, 3.139    0.494, 1.761  0.329, 1.201
ref_lf    lf      core and synchronizers  0.961, 3.165    0.514, 1.779  0.341, 1.215
ref_hf    lf      synchronizers only      0.918, 0.945    0.494, 0.507  0.329, 0.336
ref_lf    hf      synchronizers only      0.961, 0.974    0.514, 0.520  0.341, 0.344
hclk      hf, lf  hclk domain             1.568, 1.761    0.872, 0.951  0.576, 0.632
scan_clk  shift   every register          8.371, 9.071    4.519, 4.801  2.905, 3.109
========  ======  ======================  ==============  ============  ============

The clock report of the own checks holds the core tree to its limits
(design specification, section 10.3) on the extracted layout, with the
derates of the constraints. Its figures on N4 (own checks of S45) are
listed below (ns).

=====  ======  =====  =========  =========  =====  =========  ==========
Mode   Corner  Sinks  Insertion  Insertion  Skew   Port regs  Port regs
                      max        min               mean       spread
=====  ======  =====  =========  =========  =====  =========  ==========
hf     ss      10318  3.363      2.936      0.427  3.052      0.044
lf     ss      10318  3.391      2.963      0.427  3.080      0.044
hf     ff      10318  1.284      1.080      0.204  1.141      0.021
lf     ff      10318  1.298      1.094      0.204  1.155      0.021
limit  ss      --     3.8        --         0.6    --         0.3
=====  ======  =====  =========  =========  =====  =========  ==========

Every figure meets its limit, with 0.41 ns of insertion and 0.173 ns of
skew left, and the planned 3.3 ns is missed by 63 ps in mode hf and 91 ps
in mode lf (section 10). The latest sink at ss is lane 1's multiplier
register g_lane[1].u_lane.product_ii[0]. The port registers are the 78
registers of the sample input and beam output on the two long edges.

3.3 Port budgets
----------------

The values of the port budgets, and the driver and load they are timed
with, are given in the design specification, section 7.7. The reference
point of each budget is listed below.

==========================  ======  ===================  ==========================================
Ports                       Mode    Counted from         Insertion inside the budget
==========================  ======  ===================  ==========================================
s_axis_*, beam_*            hf      ref_hf pin           core insertion, at most 3.8 ns
s_axis_*, beam_*            lf      ref_lf pin           core insertion, at most 3.8 ns
ahb_*, hresetn              hf, lf  hclk pin             hclk insertion of the block (section 3.2)
every port timed in shift   shift   mean scan_clk        none, the tester counts from the registers
                                    arrival
==========================  ======  ===================  ==========================================

The budgets of the front end and the line buffer already assume the core
insertion limit, and must be closed against the reference edge at the
block's pins. The fabric launches and captures at hclk pin time, so the
block's hclk insertion adds to its AHB output paths and input hold checks.
Sign-off (S45) passes every budget in every mode and corner.

3.4 Changing the survey mode
----------------------------

The survey mode changes only between survey legs, with RUN cleared and the
pipeline idle. The host clears CONTROL.RUN, waits until CORE_STATUS.BUSY
reads 0, writes MODE, and waits for STATUS.SWITCHING to read 0 or for
STATUS.SWITCH_DONE or its interrupt (interface specification, section 3.5).
It then loads taps for the new mode if they differ, and sets RUN again. A
MODE write at any other time gets an ERROR response and leaves the clock as
it is. The switch itself is covered in section 8.

3.5 Speed grades
----------------

A part of release 1.7 runs in HF mode at either grade below. The
constraints, the design description and sign-off set the 98.304 MHz grade.
``make grade-timing`` times the same layout with the constraints copied and
ref_hf set to GRADE_PERIOD (12.207 ns unless given), which core_hf follows.
LF mode, hclk and scan_clk are the same at both grades. The port budgets
are the neighbors' own path delays and stay as in section 3.3. The figures
of N4 at both grades are listed below. Setup is the worst over modes hf and
lf at ss, and hold the worst at every corner, mode shift included for
sign-off.

==================================  ======================  ==============
Figure                              98.304 MHz              81.92 MHz
==================================  ======================  ==============
ref_hf period, HF sample rate       10.172 ns, 192 kS/s     12.207 ns,
                                                            160 kS/s
half period of ref_hf               5.086 ns                6.104 ns
setup slack, sign-off               +0.165 ns (S45)         --
setup slack, own timing             +0.174 ns (R8)          +0.180 ns (R7)
register-to-register setup          +0.269 ns (R8)          +2.304 ns (R7)
strip inputs, setup                 +0.174 ns (R8)          +1.746 ns (R7)
strip outputs, setup                +0.584 ns (R8)          +2.619 ns (R7)
hold slack, sign-off                +0.128 ns (S45)         --
hold slack, own timing              +0.135 ns (R8)          +0.135 ns (R7)
power, HF workload (estimate)       63.52 mW (S45),         58.62 mW own
                                    63.98 mW own (W14)      (W15)
==================================  ======================  ==============

At 10.172 ns the budgets leave the beam outputs 10.172 - 0.35 - 4.9 =
4.92 ns for insertion and clock-to-pin, and the SRAM reads about 4.0 ns of
their half period (design specification, sections 11.1 and 11.4).
Sign-off's worst setup path runs from s_axis_tvalid to beat_sample[13] in
mode hf, and the SRAM reads (estimates) and the half-cycle paths of the mux
synchronizers pass. At 10.172 ns the own timing finds its worst setup
slack, +0.174 ns, on the same path. At 12.207 ns its worst, +0.180 ns in
modes hf and lf alike, is the recovery of u_cdc.u_sticky_sync.first[2]
from hresetn, which the period of ref_hf does not set. The crossing
bounds are the same at both grades. Held data and requests between hclk
and the core, and between the references, are bounded at 10.0 ns, below
one core period of the faster grade. The hresetn and rst_n releases into
their synchronizers keep 12.0 ns (design specification, section 7.6).

4. Scan
=======

4.1 Test mode
-------------

In test the SoC drives test_mode high. Every clock domain root, the two
reference branches of the clock mux included, then runs on scan_clk, and
every reset synchronizer is bypassed by a mux2 of the scan stage. scan_en
shifts the eight chains and opens every clock gate through its test
enable, so every register shifts on every scan_clk edge. In capture
(scan_en low) a gate passes the clock only where its enable is high. The
tester holds rst_n and hresetn high while it shifts, because with the
synchronizers bypassed a reset pulse would clear the chains, and holds
ref_hf, ref_lf and hclk at a constant. In functional use test_mode and
scan_en must be held low. Only shift is a closed test mode, and capture is
not signed off.

4.2 Chains
----------

Chain k runs from scan_in[k] to scan_out[k]. The chains of N4, as the scan
stage stitched them (build/flow/reports/stitch.rpt), are listed below. The
scan trace of the routed layout (``make scan-trace``) and the shift
simulation of every chain passed in the own checks of S45.

=====  =====  ============  ==================
Chain  Flops  Lockup latch  Domains
=====  =====  ============  ==================
0      1306   1             hf, lf, hclk, core
1      1304   0             core
2      1304   0             core
3      1303   0             core
4      1304   0             core
5      1300   0             core
6      1304   0             core
7      1303   0             core
=====  =====  ============  ==================

Chain 0 starts with the synchronizers of the glitch-free mux, whose last
stages capture on the falling edge and so need no latch, then passes
through the hclk registers and enters the core through the lockup latch
scan_lockup_0_0, the only one. A full load takes 1,306 shift cycles,
52.2 us at 25 MHz. The 118 spare registers are in no chain.

scan_en drives 11,061 loads at the scan stage, the 10,430 scan flops and
630 clock gates among them, through a buffer tree built by the layout
repair. Mode shift holds scan_en at 1 by case analysis, so the delay of
the tree is not timed, and the tester must let scan_en settle before the
first shift edge.

4.3 Shift timing
----------------

scan_clk has a period of 40 ns (25 MHz). The tester budget is 0.0 ns
minimum and 10.0 ns maximum for every input and output that mode shift
times, counted from the mean arrival of scan_clk at the registers. The
timed inputs are scan_in, s_axis_*, beam_ready and the AHB inputs other
than hresetn. Every output is timed.

scan_clk enters at the east edge and reaches four roots through their own
test muxes: the core root and the two reference branches in the middle of
the north row, and the hclk root at the west end. The flow puts delay cells
on the scan leg alone of each earlier root, until the mean arrival of its
port registers meets that of the latest root, so the functional trees keep
their insertion. The balance of N4, as the shift stage measured it at ss
with estimated wires (build/flow/reports/shift_hold.rpt), is listed below.

=============  ===========  ==========  ===========
Root           Before (ns)  After (ns)  Delay cells
=============  ===========  ==========  ===========
core           6.885        9.025       3
hclk           8.983        8.983       0
ref_hf branch  5.037        8.974       5
ref_lf branch  5.049        8.981       5
=============  ===========  ==========  ===========

The means end within 0.051 ns of each other. The stage then added 513
cells for shift hold and 51 on the test nets. In the shift models scan_clk
reaches every register between 8.371 and 9.071 ns at ss. Sign-off's clock
check passes in S45. At ss the 186 port registers of mode shift lie within
0.375 ns of their mean of 8.579 ns, against the 1.2 ns that the design
specification, section 7.4, allows. The furthest is
u_ahb_regs.core_rdata[17], which sees scan_clk at 8.954 ns. Sign-off's
worst hold slack in S45, +0.128 ns at ff, is on the path from
word_data[23] of the focusing engine to entry[10][23] of the beam output,
which modes hf, lf and shift time alike.

5. Resets and start-up
======================

5.1 Resets
----------

rst_n resets the core domain through a two-stage reset synchronizer on
the core clock, and hresetn the hclk domain directly. The live clock select
is reset only when both are low together, through a reset synchronizer of
its own on hclk (design specification, section 7.5). What each reset clears
is given in the interface specification, section 5.

hresetn must be released in step with hclk, as AMBA requires, because the
block uses it without a synchronizer, and it is timed like the AHB inputs.
rst_n may be released at any time. Either reset may be asserted at any
time, and a reset of either domain alone leaves the other domain and the
core clock source as they are, provided that no transfer to the block is
in wait states when it asserts. A reset that meets a transfer can leave the
word of a TAPS or SEEDS write, or a word at another address, undefined, and
a bus reset can then move the live select (interface specification, section
5.4). The host must therefore reset only between transfers, or load the
tap banks and seed table again after the release.

After a core reset ACTIVE_BANK is 0. A host that loads the same taps into
both banks, as section 5.3 describes, finds them in place.

5.2 Power-on order
------------------

The SoC must bring the block up in the order below.

====  ===========================================================================
Step  Action
====  ===========================================================================
1     Hold rst_n and hresetn low together for at least 40 ns after the
      supply, both references and hclk are up. This is the only condition
      that resets the live clock select, which then selects HF. The mux
      enables take their first values through the handshake within 38 ns,
      so the core clock runs from ref_hf while the core is held.
2     Release hresetn in step with hclk, and release rst_n. Either may go
      first, since each reset alone is a normal case.
3     The reset synchronizer of the live select releases two hclk edges after
      the first of the two resets is released. MODE writes before then wait.
4     The core leaves reset once the release of rst_n has passed its
      two-stage synchronizer on the core clock. STATUS.CORE_RESET falls a
      few hclk cycles later, and core register accesses get an ERROR
      response until then.
5     The core clears the history and delay-line banks in 512 core cycles.
      s_axis_tready is already high, and sets that complete meanwhile wait.
====  ===========================================================================

5.3 Loading before a survey
---------------------------

After power-on the pipeline is idle with RUN at 0. Before a survey the host
waits until STATUS.CORE_RESET reads 0 and, for an LF survey, writes MODE = 1
and waits for STATUS.SWITCHING to read 0. CORE_STATUS.BUSY does not show
the bank clear that follows a core reset, but sets that complete during it
wait, so the host need not wait for the clear.
It writes the taps of both codes into the loading bank through TAPS,
writes SWAP while the pipeline is idle, which changes the banks at once,
and writes the same taps into the other bank. Both banks then hold the
same taps, so that a later swap of one code finds the taps of the other
in place. The host then writes the seeds through SEEDS, sets SEGMENT_CELLS
and SCALE, and writes CONTROL.RUN = 1.

During a survey the taps of one code are changed by writing them into the
loading bank and writing SWAP with that code. The swap takes effect at the
next ping start of that code, or when the pipeline becomes idle if the leg
ends first, and CORE_STATUS.SWAP_PENDING must read 0 before the next TAPS
write. Seeds can only be written while the pipeline
is idle.

6. Supply and power
===================

6.1 Supply pins and grid
------------------------

Signals are routed on met1 to met4, and met5 carries the power grid alone
(design specification, section 10.4). The supply pins are the met5 straps,
whose place in the abstract of N4 is listed below.

=====  ======  ==========  ================  ==========  =====================
Net    Straps  Width (um)  First strap (um)  Pitch (um)  Extent in x (um)
=====  ======  ==========  ================  ==========  =====================
VDD    20      1.6         y = 40.0          54.4        12.88 to 5,532.42
VSS    20      1.6         y = 67.2          54.4        12.88 to 5,532.42
=====  ======  ==========  ================  ==========  =====================

Since met5 is the top layer, the SoC grid joins the block on met5, and its
straps should continue those of the block on the same pitch and offset.

6.2 Power and IR drop
---------------------

The static drop may not exceed 3% of the supply on each rail, 54 mV of
1.80 V at the typical corner, for the SoC grid and the block together. The
block's own drop is computed with the sustained HF workload on the final
netlist, fed at the met5 pins, and the drop of the SoC grid up to those
pins adds to it. The power and drop of N4 at 10.172 ns are listed below
from sign-off's power check (S44, the same in S45) and IR check (S45).
Both are estimates, because the SRAMs are counted at an assumed 3 mW each,
and the activity comes from a simulation without cell delays, which leaves
glitch power out.

==========================  ==================  ==========================================
Figure                      N4                  Conditions
==========================  ==================  ==========================================
power                       63.52 mW            typical corner, hf_workload with seed 1
SRAM macros                 35.96 mW            Liberty power and 27 mW for the nine
clock network               12.81 mW            tree, clock gates and root muxes
sequential                  8.16 mW             registers and latches
combinational               6.60 mW             logic cells
static drop, VSS            0.70 mV (0.0391%)   the worse rail
static drop, VDD            0.63 mV
==========================  ==================  ==========================================

Almost all of the 3% is therefore left to the SoC grid.

6.3 Where the power goes
------------------------

The project's own power report (``make power``) runs the locked testbench
on the routed netlist without cell delays and takes the activity of every
pin with the typical SPEF at tt. The register clock part comes from a
second pass with every other register pin held still. It reads 63.98 mW on
N4 (W14), 0.7% above sign-off. ``make power-table`` breaks it down by unit
and clock-tree level into the power table of N4, written from the report
of a plain ``make power`` (W14, in build/power/flow_hf_workload). It stops
with the command to run first when that report is missing. The power table
of N1 (run W10) stands beside it. The levels are listed below (mW at
10.172 ns, estimate).

=====================  ======  ======  ===============================================
Level                  N1      N4      Cells
=====================  ======  ======  ===============================================
trunk and root           0.70    0.73  root muxes and trunk inverters
taps                     1.95    1.92  taps, their splits and delay cells
mid buffers              3.51    3.27  local tree buffers above the leaves
leaf buffers             2.04    1.99  buffers that drive registers
leaf delay cells         0.77    0.80  289 on N1, 266 on N4
gates                    4.16    4.04  gates and copies, 956 cells on N1, 882 on N4
register clock pins      6.51    6.58  internal power of the clock pins
register data            1.56    1.62
combinational            6.62    6.71
SRAMs                   35.96   35.96  Liberty power and 3 mW for each macro
other clocks             0.53    0.37  hclk and reference trees
total                   64.32   63.98
=====================  ======  ======  ===============================================

The units are listed below (mW at 10.172 ns, estimate). Clock counts the
tree cells and gates of the unit, and regs its register clock pins. The
shared tree is the trunk, its taps and the buffers of several units.

=================  =====  =====  =====  =====  =====  =====
Unit               N1     N1     N1     N4     N4     N4
                   total  clock  regs   total  clock  regs
=================  =====  =====  =====  =====  =====  =====
focusing engine     8.53   2.08   2.22   8.57   2.10   2.22
history            19.72   0.22   0.25  19.77   0.29   0.25
MAC lanes          10.62   2.19   2.86  11.02   2.42   2.86
taps                8.74   0.11   0.25   8.85   0.23   0.25
delay line          7.16   0.42   0.15   7.28   0.54   0.15
beam output         1.79   1.53   0.25   1.21   0.95   0.25
sample input        2.05   1.82   0.20   1.85   1.63   0.20
bus registers       0.92   0.57   0.29   0.82   0.40   0.37
clock root          0.29   0.25   0.05   0.23   0.19   0.04
shared tree         4.49   4.47   0.00   4.37   4.36   0.00
=================  =====  =====  =====  =====  =====  =====

The gates of the recursion ring, the focusing stages and the delay
writer's hold registers stand higher in the tree, as 105 moved gates in the
place of 368, beside 515 leaf gate copies and 266 leaf delay cells
(build/flow/reports/cts.rpt, design specification, sections 10.1 and
10.5). The enables of all 882 gates meet setup by +1.032 ns at ss and hold
by +0.298 ns at ff in modes hf and lf (``make gate-paths``, own checks of
S45).

The workloads of N4 are listed below (mW, own report, estimate).

===============  =====  ====  ====================================
Workload         N4     Run   Command
===============  =====  ====  ====================================
HF at 10.172 ns  63.98  W14   ``make power``
HF at 12.207 ns  58.62  W15   ``make power POWER_PERIOD=12.207``
LF at 13.020 ns  53.95  W16   ``make power POWER_TEST=lf_workload``
idle, mode hf    39.39  W17   ``make power POWER_TEST=idle``
===============  =====  ====  ====================================

The LF workload is lf_workload with seed 2. The idle case runs the block
configured in mode hf with no sample offered (tests/power/idle_tb.sv,
activity from 100 to 200 us), and is mostly the assumed 27 mW of the SRAMs.

7. SRAMs
========

The nine SRAM macros, their views and their port 1 ties are described in
the design specification, sections 8 and 9.3. Their Liberty views are
typical only, so each figure that rests on them is an estimate, and the
power and IR figures count an assumed 3 mW for each macro. On N4 every
port 1 pin lies within 160 um of its tie cell (floorplan check, own checks
of S45), and the tie nets meet the slew limit at every corner (electrical
check, S45). The wires to the 24 pins that face the die edge run along the
die margin, under the abstract's obstruction.

The SRAM reads and the tap-word stages pass sign-off's slack check in S45
(worst setup over every path +0.165 ns), against the budgets of the design
specification, sections 11.1 and 11.2. The SRAM path report (``make
sram-paths``, own checks of S45) times each of them at ss in modes hf and
lf, and none of its 20 paths misses. The worst of each kind is listed
below (ns, mode hf, estimates where a path runs through a macro).

=================  =====================================  ======  =========
Path               Worst                                  Slack   Span (um)
=================  =====================================  ======  =========
history read       bank 3, dout0 to rdata                 +3.717  27.7
tap bank read      u_taps1, dout0 to rdata                +3.986  16.4
tap word stage     tap_word_east to lane 3's tap_i        +5.676  2,030.2
=================  =====================================  ======  =========

8. Clock switch test
====================

The switch test runs the routed netlist through clock switches at random
phase between running references. It measures the shortest high and low
times at the core root (u_clock_root.u_core_mux.u_nand_out/Y) and at the
clock pins of two registers at the ends of the strip. On N4 these are
u_cdc.u_bus_reset_sync.first in the west (x = 28.75 um, six tree stages)
and g_history[3].u_history.read_pending in the east (x = 4,577.23 um,
seven stages). No high or low time may be shorter than half the period of
ref_hf, 6.1035 ns at 81.92 MHz and 5.086 ns at 98.304 MHz (design
specification, section 7.2).

The test makes 31 switches from HF to LF and 30 back, five each way with
the core in reset and five each way with back-to-back MODE writes, whose
second write must get an ERROR response. The first access after power-on
is a MODE write, which must be held in wait states and then accepted, and
every switch must set STATUS.SWITCH_DONE. The references are driven with
high and low times from the half period up to 1% longer. The 98.304 MHz
runs use a copy of the locked bench that differs in the ref_hf period and
the limit alone.

The targets below run the test. Each must be given
SWITCH_NETLIST=build/flow/final.v, because the default synthesized netlist
has no layout and its strip-end registers are not measured. Each run
writes build/switch/<netlist>_seed1_<delays>/switch.log, with _hf98 added
at 98.304 MHz.

=============================  ====================================================
Target                         Run
=============================  ====================================================
``make switch-test``           unit delays at 81.92 MHz, or at 98.304 MHz with
                               SWITCH_GRADE=hf98 in the environment
``make switch-test-timed``     SDF of the slow and the fast corner at 81.92 MHz
``make switch-test-timed-98``  the same at 98.304 MHz
``make switch-mutant``         the mux interlock cut, which must fail with a runt
``make switch-trace-98``       the fast corner at 98.304 MHz, with the core reset
                               and a sequencer gate traced on L3 (waveform in the
                               run's folder)
=============================  ====================================================

The unit-delay runs at both grades are part of ``make own-checks``. The
results on N4 are listed below, with the timed runs Y3 (81.92 MHz) and Y4
(98.304 MHz). Each pair is the shortest high time, then the shortest low
time.

===========================  ==============  ==============  ==============  =========
Run (seed 1)                 Root (ns)       West reg (ns)   East reg (ns)   Verdict
===========================  ==============  ==============  ==============  =========
81.92 MHz, unit delays       6.1035, 6.1035  6.1035, 6.1035  6.1035, 6.1035  pass, S45
81.92 MHz, SDF, slow corner  6.1050, 6.1020  6.1212, 6.0858  6.1828, 6.0242  miss, Y3
81.92 MHz, SDF, fast corner  6.1050, 6.1020  6.1302, 6.0768  6.1566, 6.0504  miss, Y3
98.304 MHz, unit delays      5.0861, 5.0861  5.0861, 5.0861  5.0861, 5.0861  pass, S45
98.304 MHz, SDF, slow        5.0875, 5.0845  5.1037, 5.0683  5.1653, 5.0067  miss, Y4
98.304 MHz, SDF, fast        5.0876, 5.0846  5.1128, 5.0594  5.1392, 5.0330  miss, Y4
===========================  ==============  ==============  ==============  =========

The timed misses are duty-cycle distortion, not runts. From the reference
pin to the core root a falling edge takes 1.5 ps longer than a rising
edge at ss and at ff, so the root's low times miss half a period by that
much and its high times pass (design specification, section 7.2). The
tree takes a further 0.016 ns from the west register's low time and
0.078 ns from the east register's at ss (0.025 and 0.052 ns at ff),
mostly in the clkbuf stages of the local trees, which pass a falling edge
later than a rising one. The distortion is the same in absolute terms at
both grades, so each point misses by about as much at 98.304 MHz as at
81.92 MHz. The shortest pulse in a switch is within 0.3 ps of the
shortest steady pulse, so the switch itself adds nothing. A reference
whose duty cycle is below 50% shortens these pulses further.

The timed runs also report the timing checks of the cell models. After
power-on they report setup violations only at the first stages of
two-stage synchronizers, whose data comes from another clock
(u_cdc.u_request_sync and u_acknowledge_sync, and u_clock_root.u_hf_sync,
u_lf_sync and u_enable_sync). Y3 reports 5 of them at the slow corner and
1 at the fast corner, and Y4 reports 7 and 2, between 1.9 and 33.6 us and
short by 4.5 to 249 ps. A setup miss at such a stage is the case that
the second stage is there for, and these violations were not traced
further. The slow-corner runs also report violations in the first 9 ns
after time 0, while both resets are held from power-on and the mux
enables take their first values through the handshake: 17 setup
violations at 81.92 MHz, and at 98.304 MHz 1,119, most of them minimum
pulse width checks on flops and clock gates, which a short pulse of the
core clock before the enables settle sets off (interface specification,
section 5.3).

9. Spare cells and metal-only changes
=====================================

9.1 Spare map and mix
---------------------

Layout N4 carries 59 fixed clusters of spare cells, so that a late fix can
be made in the metal layers alone. Every standard cell lies within 300 um
(Manhattan) of a cluster, as the floorplan check holds (own checks of
S45). Each cluster holds the 16 kinds of the map below, named
spare_K_KIND for cluster K, with the tie spare_K_tie. The grid stage
writes every spare with its master, place and orientation to
build/flow/reports/spares.txt. The tie's LO net is spare_K_low and its HI
net spare_K_high, and the ties, test and scan of the spares are given in
the design specification, section 14.3.

None of the 1,003 spares and ties of N4 is in use, and the floorplan check
accepts a used spare only where the edit list names it. The map below is
written from N4 by ``make spare-map``. Every cluster stands where it stood
on N1 and keeps its number, with the same cells in the same places.

.. include:: spare_map.rst

9.2 Revision field
------------------

ID reads 0x554D_0102, and ID[7:0] is the revision field (interface
specification, section 3.6). Bit N comes from the tie
u_ahb_regs.u_revision.g_bit[N].u_tie. The read logic is wired to its HI
output for a 1 and to LO for a 0, and the other output is free. A metal
change on the 1.7 base takes the next free revision from 0xF3 to 0xFF.

9.3 ECO stage
-------------

A change is written as an edit list (connect, disconnect, create_net and
revision lines) and applied by ``make metal-eco ECO_FILE=LIST
ECO_BASE=build/flow ECO_DIR=FOLDER``. The stage reroutes only the edited
nets, extracts SPEF at three corners and writes the database, netlist and
GDS. What stops it, and the check of every touched net before it writes
anything, are given in the design specification, section 14.5. The check
writes FOLDER/reports/eco_check_slow.rpt and _fast.rpt, and times each
mode and corner in a session of its own (flow/eco_timing.tcl).

The synthesized names change with each layout, so the lists are written
from the base by scripts/eco_list.tcl, from templates in eco/ that name
registers, clock roots and ports of the RTL. A change is proven metal-only
by ``make base-compare
BASE_REFERENCE=build/flow/final.gds BASE_CANDIDATE=FOLDER/final.gds``,
which compares every layer below mcon, shape by shape, and fails on any
difference. The changed netlist is then proven equal to the RTL changed
the same way (tools/equivalence.sh, with DESIGN_JSON naming the changed
RTL), and the sign-off command runs on the changed layout with ``-D
layout=FOLDER``. The sign-off configuration of release 1.7 freezes nothing
(frozen check not applicable in S45), so the base-layer compare is the
proof that the base is kept.

9.4 Metal changes on release 1.7
--------------------------------

The three lists below ran on N4 at 10.172 ns (run K3).

=============================  ==========================================  ==================
List                           Result                                      make target
=============================  ==========================================  ==================
no change, reference_1_4.eco   37 nets of the AHB register file routed     ``eco-reference``
                               again and checked, none other moved by
                               the router, check passed at ss and ff,
                               netlist equal to the base, every base
                               layer matching
trial T1, trial_t1_1_4.eco     stopped on slew at ss, 1.478 and 1.464 ns   ``eco-trial``
                               on IRQ_ENABLE[0] and [1] and 1.349 ns on
                               the new ID[5] net (limit 0.75), passed at
                               ff. Sign-off's electrical check on the
                               edited layout fails on the same pins, and
                               the two agree on 56 slacks
trial T2, trial_t2.eco         stopped on load, 0.4592 pF on the spare     ``eco-trial-t2``
                               xor2_1 of cluster 12 at ss (limit
                               0.0458 pF), 0.4179 pF at ff (limit
                               0.1062 pF)
=============================  ==========================================  ==================

Trial T1 samples IRQ_ENABLE[0] xor IRQ_ENABLE[1] in the spare register of
cluster 11 and reads it as ID[5]. On N4 the two IRQ_ENABLE registers stand
about 480 um west of the spare xor2_1 of cluster 11, against about 170 um
on N1, where the trial passed with 0.039 ns of slew in hand. Its result
depends on the placement of each base, so the rule asks only that the ECO
check agree with sign-off (design review, section 5, case G4), and they
agree on N4. Trial T2 loads a spare xor2_1 with 41 spare inputs, past its
limit at every corner, so it must be stopped on any layout.

10. Open items
==============

The items below are open on layout N4 (release 1.7). Each is carried with
its figure until a later run closes it.

=====================================  ==========================================  ======================
Item                                   Figure                                      Source
=====================================  ==========================================  ======================
core insertion over the planned 3.3    3.391 ns in mode lf, 3.363 ns in mode hf    clock report, own
ns                                                                                 checks of S45
timed switch tests, both grades        root low time 6.1020 ns (81.92 MHz) and     runs Y3 and Y4
                                       5.0845 ns (98.304 MHz) at ss, 1.5 ps
                                       short; west register low 6.0858 and
                                       5.0683 ns, east register low 6.0242 and
                                       5.0067 ns
strip-end distortion                   east register low time 0.079 ns short at    runs Y3 and Y1
                                       ss, against 0.027 ns on N1's east
                                       register (a register 584 um further west)
core clock pulses at power-on          before the mux enables take their first     run Y4
                                       values, 1,119 pulse width checks in the
                                       first 9 ns at 98.304 MHz and ss
synchronizer first stages in the       15 setup violations after power-on, up to   runs Y3 and Y4
timed switch tests                     249 ps short, not traced
shift models pessimistic               hold of five AHB control inputs asked up    make handoff, F2
                                       to 0.081 ns longer than the block needs
                                       at ss (bound 0.150 ns)
reset during a transfer                a TAPS, SEEDS or MODE write or the written  interface
                                       register left undefined, or a TAPS word     specification, 5.4;
                                       written at another address, avoided by      runs Q4, Z3 and Z4
                                       resetting between transfers
timed reset runs                       core on ref_lf only                         runs Z3 and Z4
abstract obstructs met1 to met4        whole die                                   abstract, N4
SRAM views typical only                figures through a macro are estimates       sign-off, S45
surviving control mutants              one equivalent in S45, one on undefined     sign-off, S45 and S36
                                       data in the draw of S36
focusing engine listed as retimed      141 registers paired wrongly                rtl check, since S3
mutant equivalent under AHB-Lite       core_rdata_on                               mutant list of 1.3
spare registers outside the chains     118, untested by scan if used               scan trace, own checks
                                                                                   of S45
switch end right after a bus reset     not flagged by SWITCH_DONE                  interface
                                                                                   specification, 4
metal trial T1 on the IRQ_ENABLE       stopped on slew, 1.478 ns at ss against     run K3
logic                                  0.75 ns, through a spare 480 um away
power left in the clock tree           sample input gates at the leaves, trunk     power table of N4
                                       and taps not resized                        (W14)
ID of release 1.7                      reads as releases 1.5 and 1.6 do            interface
                                                                                   specification, 3.6
=====================================  ==========================================  ======================

The items that the sections above do not explain are explained below.

* The plan asks for 3.3 ns of insertion at most, for margin on the strip
  outputs. Three attempts on layouts L3 to L5 did not reach it (run record
  of release 1.5, section 3.2), and N1 and N4, built by the same flow,
  miss it as well.
* The strip-end registers' distortion comes from the clkbuf stages of the
  local trees, whose sizes and places each layout sets anew. The
  requirement measures the core root, where N4 is within 1.5 ps of half a
  period.
* The model writer of the layout tool times some cells too fast while
  scan_en is held at 1 (o21ai, o21bai and a21o seen), so the shift models
  ask more hold than the block needs on the AHB inputs. Synthesis and
  repair leave out the OR-AND-invert family, which gave the largest
  errors, and an a21o_1 gives most of what is left on N4. The model asks
  for more hold, never less.
* The mutant that survived S45 sets the state term of last_write in
  mf_sequencer to 1, which is equivalent, since the write slot reaches its
  last value only in the writing state. The draw of S36 on release 1.5
  also left 'fill > 1' in beam_out held at 1, which changes beam_data only
  while beam_valid is low, where the interface specification leaves it
  undefined. The draw of S45 did not take it.
* A reset asserted while a transfer to the block is in wait states can
  leave the transfer's word or register undefined, and a core reset can
  move a TAPS write to bank 1 (design review, section 7, cases A1 to A4).
  Every path from a cleared register into kept state is listed and classed
  (``make reset-crossings``), and each needs such a transfer. Q4 lists
  them on N4 (74 groups under rst_n, 40 under hresetn), in the classes
  that Q1 found on L3. A core reset that reaches a tap macro's web0 pin
  just after its clock edge can write the word in flight at another
  address. The timed runs found this in bank 1 on N1 (6 phases at ss, run
  Z5) and in bank 0 on the trial layout N2, and not on N4 (runs Z3 and Z4,
  which end without a violation). A later release can remove the rule
  with the fixes named in the design review.
* The timed reset runs keep the core on ref_lf, because the longest path
  from rst_n to a target pin (9.0 ns at ss) does not fit in 0.7 of an HF
  period, which the bench needs to place its assertions.
* The focusing engine is listed as retimed in sign-off, and ``make
  equivalence-routed`` proves the routed netlist of N4 equal to the RTL.
* The mutant that loads core_rdata in every cycle moves ahb_hrdata in
  cycles where no read ends (idle, wait states, writes and errors), which
  AHB-Lite leaves undefined, so it is listed as equivalent.
* hresetn clears the copy of SWITCHING from the cycle before, so a switch
  is not seen when STATUS.SWITCHING is already 0 at the first rising edge
  of hclk at which hresetn is high. A host
  that resets the bus during a switch must read STATUS.SWITCHING after the
  release.
* The sample input's gates stay at the leaves, because their enables come
  from the staging logic rather than from a register, and the trunk, taps
  and mid buffers keep their sizes. Neither was needed for the power goal
  of 67.5 mW.
