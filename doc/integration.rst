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
macros and 44,785 cells besides taps, fill and decap (run S10). It is a
strip of 5,545.30 x 1,131.52 um whose north edge faces the front end and
whose south edge faces the line buffer.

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

The sample input is never back-pressured, and a beat offered while the
core is in reset is lost. The line buffer receives whole range cells only.

Every measured figure in these notes comes from run C15 of the run log
(commit 23d2c56), the closing layout. It is routed, repaired on its
extracted parasitics and filled, and is extracted at the slow, typical and
fast corners. Each table names the run and the check that gave its
figures. The sign-off figures come from run S9 (slack and electrical
checks) and run S10 (bench, size, placement, slack and power) on this
layout, and a figure taken from an earlier run names that run. Figures
that rest on the typical-only SRAM views, on the assumed SRAM power or on
an abstract are marked as estimates. The items still open are listed in
section 9. The final sign-off verdict and the release of the block are
given in the README.

2. Hand-off views
=================

2.1 Building the views
----------------------

``make handoff`` writes every view of the closing layout into build/handoff
(the make variable HANDOFF_DIR), with a checksum list and the reports of the
abstract and the model check. The views are built from the layout and are
never committed. For run C15 the whole set took about two minutes.

Each timing view is written in a session of its own with one mode and one
corner loaded. A model written with several corners loaded can take the
clock-to-output of the slow corner at the fast one, which hides hold misses
at the top.

2.2 Views
---------

The views of run C15 are listed below with how each one is made.

=====================================  ===============================================  ================================================
File                                   Made by                                          Content
=====================================  ===============================================  ================================================
umpqua_rlp.odb, umpqua_rlp.def         copy of the final database and DEF               routed block, for ECOs and flat timing at the top
umpqua_rlp.gds                         copy of the final GDS of the gds target          merged layout of the block, cells and macros
umpqua_rlp.lef                         abstract writer, every used layer blocked,       abstract, pins, antenna data, met5 supply straps
                                       then opened on met5
umpqua_rlp.v                           copy of the final netlist                        44,794 instances with the nine macros, taps,
                                                                                        fill and decap left out
umpqua_rlp_pg.v                        netlist writer with supply pins                  all 375,917 instances, for LVS at the top
spef/umpqua_rlp_<corner>.spef          extraction with the max, nom and min rules       parasitics at ss, tt and ff, with the rules and
                                                                                        cut resistances of sign-off
lib/umpqua_rlp_<mode>_<corner>.lib     timing model writer, one mode and corner with    nine models (hf, lf and shift at ss, tt and ff),
                                       that corner's parasitics                         propagated clocks, no input driving cell
sdc/umpqua_rlp_<mode>_<corner>.sdc     constraint writer, in the same sessions          nine flat constraint sets, drivers as signed off
SHA256SUMS                             sha256sum                                        checksum of every view above
reports/abstract.rpt                   abstract stage                                   straps, antenna data, pins that reach nothing
reports/model_<mode>_<corner>.rpt      model check                                      each model against the block
=====================================  ===============================================  ================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. The hf and lf
constraint sets are the same at every corner. The shift sets differ by
corner, because the tester budget names the register nearest the mean
arrival of scan_clk, and that register depends on the corner.

2.3 Limits of the views
-----------------------

The abstract of run C15 obstructs the whole die on nwell, pwell, li1 and
met1 to met4, and gives no detail below met5. The top can therefore route
over the block on met5 alone, and reaches the block only at its pins. The
187 signal pins lie on met2 on the north and south edges (79 pins) and on
met3 on the west and east edges (108 pins). Met5 holds nothing but the VDD
and VSS straps, which are the supply pins (section 6).

The abstract carries gate area on 97 inputs and diffusion area on the 79
outputs and on beam_ready, which has a diode. Eleven input pins carry no
antenna data because nothing inside connects to them: ahb_haddr[1:0],
ahb_htrans[0], s_axis_tdata[15:12] and s_axis_tdata[31:28].

The setup and hold checks of the models include the block's derates, but
their clock-to-output and clock insertion do not. The top must derate the
model like any cell (0.95 early, 1.05 late). Paths that the block bounds by
set_max_delay or a false path still appear as clocked arcs in the models
(hresetn to ref_hf and ref_lf, the setup of rst_n, and scan_out in modes hf
and lf), so the top needs the same exceptions on them. The SRAM timing in
the timing views rests on the typical-only macro views with a 10% derate,
and is an estimate.

2.4 Model check
---------------

The model check times the block in the model's mode and corner and compares
it with the model, port group by port group. It compares input setup and
hold with derates, early and late clock-to-output, and clock insertion. It
fails on an optimistic error over 10 ps, a pessimistic error over 0.15 ns,
an insertion error over 10 ps, an arc without a partner, or a file it can't
read. ``make model-check`` runs it on any model, such as one written at
another corner. Its results on the views of run C15 are listed below.

=========================  =====  ================================================
Models                     Arcs   Result (model check, run C15)
=========================  =====  ================================================
hf and lf, every corner    622    pass, every arc within 10 ps, largest error 8 ps
shift, ss_100C_1v60        676    pass, 29 arcs pessimistic by up to 0.123 ns
shift, tt_025C_1v80        676    pass, 18 arcs pessimistic by up to 0.062 ns
shift, ff_n40C_1v95        676    pass, 21 arcs pessimistic by up to 0.039 ns
=========================  =====  ================================================

The pessimistic arcs of the shift models are the hold and setup checks of
the AHB control inputs into u_ahb_regs and the clock-to-output of
ahb_hreadyout, and at ss also the early clock-to-output of ahb_hrdata. The
largest error (0.123 ns at ss) is on the early clock-to-output of
ahb_hreadyout. In run S3 the errors on the AHB control inputs were traced
to the model writer. On the views of run S3 the check also failed, as it
must, with 622 problems when the hf model of the fast corner was compared
with the block at the slow corner.

3. Clocks
=========

3.1 Clock pins
--------------

The block takes four clocks from the SoC, listed below.

========  ===========  ===========  ====================================  ==============================================
Pin       Period (ns)  Edge         Source                                Clocks
========  ===========  ===========  ====================================  ==============================================
ref_hf    12.207       north        clock generator behind the front end  core in mode hf, ref_hf synchronizers of the mux
ref_lf    13.020       north        clock generator behind the front end  core in mode lf, ref_lf synchronizers of the mux
hclk      20.0         west         fabric, its tree balanced to the pin  AHB slave, live clock select, hclk side of the
                                                                          clock-domain crossing
scan_clk  40.0         east         tester                                every domain root, in test mode only
========  ===========  ===========  ====================================  ==============================================

Each reference passes a clock buffer beside its pin and then the
glitch-free mux and the core test mux in the gap between the tap banks,
from where the core tree runs. Both references must run whenever the block
is powered. Each one clocks its own side of the glitch-free mux, so a
switch to or from a stopped reference never completes and
STATUS.SWITCHING stays at 1. The two references and hclk are asynchronous
to each other. scan_clk may be held low outside test.

3.2 Insertion
-------------

The insertion from each clock pin in the Liberty models of run C15 is
listed below. The figures are for a rising edge with no slew at the pin
and carry no derate. A slow edge at the pin adds about 0.3 ns at ss at the
0.75 ns slew limit, and the models also hold the falling-edge tables. In
modes hf and lf the earliest sinks behind a reference pin are the
synchronizers of the clock mux, which sit on a short branch of their own,
and the reference that is not selected clocks nothing else.

========  ======  ======================  ===============  ===============  ===============
Pin       Mode    Sinks                   ss min, max      tt min, max      ff min, max
========  ======  ======================  ===============  ===============  ===============
ref_hf    hf      core and synchronizers  0.892, 3.373     0.480, 1.885     0.320, 1.289
ref_lf    lf      core and synchronizers  0.907, 3.390     0.487, 1.896     0.324, 1.297
ref_hf    lf      synchronizers only      0.892, 0.912     0.480, 0.490     0.320, 0.325
ref_lf    hf      synchronizers only      0.907, 0.920     0.487, 0.493     0.324, 0.327
hclk      hf, lf  hclk domain             2.358, 2.508     1.303, 1.398     0.869, 0.932
scan_clk  shift   every register          10.185, 10.759   5.469, 5.738     3.489, 3.745
========  ======  ======================  ===============  ===============  ===============

All figures are in ns. The core tree is checked against its limits
(design specification, section 10.3) by the clock report, which reads the
extracted parasitics of run C15 and applies the derates and the port
driver of the constraints. It covers the core registers and macros only,
at the slow and fast corners, as listed below.

=====  ======  =====  ==============  ==============  =========  ===============  =================
Mode   Corner  Sinks  Insertion max   Insertion min   Skew       Port regs, mean  Port regs, spread
=====  ======  =====  ==============  ==============  =========  ===============  =================
hf     ss      10308  3.599           3.117           0.482      3.430            0.111
lf     ss      10308  3.619           3.137           0.482      3.450            0.111
hf     ff      10308  1.373           1.158           0.215      1.276            0.049
lf     ff      10308  1.381           1.166           0.215      1.284            0.049
limit  ss      --     3.8             --              0.6        --               0.3
=====  ======  =====  ==============  ==============  =========  ===============  =================

All figures are in ns. Every figure meets its limit in both modes, and the
latest insertion leaves 0.18 ns under the limit in mode lf. The latest
sink at ss is a register of lane 0 (g_lane[0].u_lane.tap_q[7]). The port
registers are the 78 registers of the sample input and beam output ports
on the two long edges.

3.3 Port budgets
----------------

The values of the port budgets, and the driver and load they are timed
with, are given in the design specification, section 7.7. The reference
point of each budget is listed below.

=================================  ======  ==============  =============================================
Ports                              Mode    Counted from    Insertion inside the budget
=================================  ======  ==============  =============================================
s_axis_*, beam_*                   hf      ref_hf pin      core insertion, at most 3.8 ns by its limit
s_axis_*, beam_*                   lf      ref_lf pin      core insertion, at most 3.8 ns by its limit
ahb_*, hresetn                     hf, lf  hclk pin        hclk insertion of the block (section 3.2)
every port timed in shift          shift   mean scan_clk   none, the tester counts from the registers
                                           arrival
=================================  ======  ==============  =============================================

The budgets of the front end and the line buffer already assume the core
insertion limit, and must be closed against the reference edge at the
block's pins, not at its registers. The fabric balances its tree to the
hclk pin and launches and captures at pin time, so the block's own hclk
insertion adds to its AHB output paths and input hold checks as the fabric
sees them. The sdc check of run S4 passed the AHB and hresetn budgets
counted from the hclk pin, and the slack check of run S9 meets every port
budget in every mode and corner.

3.4 Changing the survey mode
----------------------------

The survey mode changes only between survey legs, with RUN cleared and the
pipeline idle. The host clears CONTROL.RUN, waits until CORE_STATUS.BUSY
reads 0, writes MODE and waits for STATUS.SWITCHING to read 0. It then
loads taps for the new mode if they differ, and sets RUN again. A MODE
write at any other time gets an ERROR response and leaves the clock as it
is. The switch itself is covered in section 8.

4. Scan
=======

4.1 Test mode
-------------

In test the SoC drives test_mode high. Every clock domain root, including
the two reference branches inside the clock mux, then runs on scan_clk, and
every reset synchronizer is bypassed. scan_en shifts the eight chains and
opens every clock gate. The tester holds rst_n and hresetn high while it
shifts, because with the synchronizers bypassed a reset pulse would clear
the chains, and holds ref_hf, ref_lf and hclk at a constant. In functional
use test_mode and scan_en must be held low.

Only shift is a closed test mode. Capture with test_mode high and scan_en
low is not signed off.

4.2 Chains
----------

Chain k runs from scan_in[k] to scan_out[k]. The chains of run C15, as the
scan stage stitched them, are listed below.

=====  =====  ============  =================================  ======================
Chain  Flops  Shift cycles  Lockup latch                       Domains
=====  =====  ============  =================================  ======================
0      1303   1303          scan_lockup_0_0, hclk to core      hclk, core
1      1302   1302          scan_lockup_1_0, hclk to core      hclk, core
2      1302   1302          none                               core
3      1302   1302          none                               core
4      1302   1302          scan_lockup_4_0, hclk to core      hclk, core
5      1302   1300          none                               ref_hf, ref_lf, core
6      1302   1302          none                               core
7      1302   1302          none                               core
=====  =====  ============  =================================  ======================

The chains hold all 10,417 scan flops. Chain 5 starts with the
synchronizers of the glitch-free mux on the two reference branches, whose
second stages capture on the falling edge, so it shifts in two cycles
fewer than it has flops. Its links from the ref_hf to the ref_lf branch
and on to the core need no latch. Chains 1 and 4 start with one bit each
of the hclk synchronizer that returns the mux state to the bus side
(u_clock_root.u_enable_sync). Each of the three lockup latches sits where
a chain passes from the hclk domain to the core. A full load takes 1,303
shift cycles, which is 52.1 us at 25 MHz. The scan shift check of run C15
shifts a walking one through every chain of the routed netlist with
zero-delay cell models, and found no mismatch in 20,864 bits.

scan_en drives the scan enable of every scan flop and clock gate, 10,428
loads at the scan stage of run C15, through a buffer tree built by the
layout flow's repair. The ECO stage repairs the slew of that tree on the
extracted layout like any other net. Mode shift holds scan_en at 1 by case
analysis, so the delay of the tree is not timed, and the tester must let
scan_en settle before the first shift edge.

4.3 Shift timing
----------------

scan_clk has a period of 40 ns (25 MHz). The tester budget is 0.0 ns
minimum and 10.0 ns maximum for every input and output that mode shift
times, counted from the mean arrival of scan_clk at the registers. The
timed inputs are scan_in, s_axis_*, beam_ready and the AHB inputs other
than hresetn. Every output is timed.

In mode shift scan_clk enters at the east edge and reaches four roots
through their own test muxes: the core root and the two reference
branches in the middle of the north row, and the hclk root at the west
end. The flow puts delay cells on the scan leg of each earlier root, and
on that leg only, until the mean arrival of the port registers behind it
(the synchronizers, for a reference branch) meets that of the latest
root. The functional trees therefore keep their insertion. The balance of
run C15, as the shift stage measured it at ss in mode shift with
estimated wires, is listed below.

=============  ===========  ==========  ===========
Root           Before (ns)  After (ns)  Delay cells
=============  ===========  ==========  ===========
core           7.670        11.039      5
hclk           11.044       11.044      0
ref_hf branch  5.595        11.028      6
ref_lf branch  5.572        11.039      6
=============  ===========  ==========  ===========

The means of the four roots end within 0.015 ns of each other. The shift
stage then added 123 cells for shift hold and 13 on the test nets. After
routing, the ECO stage found a worst shift hold slack of +0.029 ns on the
extracted layout, under the 0.05 ns that it keeps in hand, and repaired
it. In the shift models scan_clk reaches every register between 10.185
and 10.759 ns at ss (section 3.2), so the port registers lie well within
the 1.2 ns of their mean that the design specification requires (section
7.4). The shift slacks of run C15, from the slack check of run S10 with
extracted parasitics, are listed below.

======  ==========  =========
Corner  Setup (ns)  Hold (ns)
======  ==========  =========
ss      +12.425     +0.452
tt      +15.874     +0.248
ff      +17.263     +0.128
======  ==========  =========

5. Resets and start-up
======================

5.1 Resets
----------

rst_n resets the core domain and hresetn the hclk domain, as listed below.
What each reset clears is given in the interface specification, section 5.

==============================  =================  ==================  ==============================================
Reset                           Domain             Assertion           Release
==============================  =================  ==================  ==============================================
rst_n                           core               asynchronous        two-stage reset synchronizer on the core clock
hresetn                         hclk               in step with hclk   used directly, timed like the AHB inputs
rst_n and hresetn low together  live clock select  asynchronous        own reset synchronizer on hclk
==============================  =================  ==================  ==============================================

hresetn must be released in step with hclk, as AMBA requires, because the
block uses it without a synchronizer. rst_n may be asserted and released at
any time. A reset of either domain alone leaves the other domain and the
core clock source as they are.

5.2 Power-on order
------------------

The SoC must bring the block up in the order below.

====  ===========================================================================
Step  Action
====  ===========================================================================
1     Hold rst_n and hresetn low together while the supply, both references
      and hclk come up. This is the only condition that resets the live
      clock select, which then selects HF. The HF source is enabled in the
      mux during the reset, so the core clock runs while the core is held.
2     Release hresetn in step with hclk, and release rst_n. Either may go
      first, since each reset alone is a normal case.
3     The reset synchronizer of the live select releases two hclk edges after
      the first of the two resets is released. MODE writes before then are
      held in wait states and then decided as usual.
4     The core leaves reset once the release of rst_n has passed its
      two-stage synchronizer on the core clock. STATUS.CORE_RESET falls a
      few hclk cycles later, and core register accesses get an ERROR
      response until then.
5     The core writes zero into every word of the history and delay-line
      banks, which takes 512 core cycles. s_axis_tready is already high, and
      sets that complete meanwhile wait.
====  ===========================================================================

5.3 Loading before a survey
---------------------------

After power-on the pipeline is idle with RUN at 0. Before a survey the host
loads both tap banks with the same taps, so that a later swap of one code
finds the taps of the other code in place. The steps are listed below.

====  =======================================================================
Step  Action
====  =======================================================================
1     Wait until CORE_STATUS.BUSY reads 0, which follows the bank clear
      after the core reset.
2     If the survey runs in LF, write MODE = 1 and wait for STATUS.SWITCHING
      to read 0.
3     Write the taps of both codes into the loading bank through TAPS.
4     Write SWAP while the pipeline is idle. The banks change at once.
5     Write the same taps into the other bank, which is now the loading bank.
6     Write the seeds of all segments and elements through SEEDS.
7     Set SEGMENT_CELLS and SCALE.
8     Write CONTROL.RUN = 1.
====  =======================================================================

During a survey the taps of one code are changed by writing them into the
loading bank, with the taps of the other code unchanged, and writing SWAP
with that code. The swap takes effect at the next ping start of that code,
and CORE_STATUS.SWAP_PENDING must read 0 before the next TAPS write. Seeds
can only be written while the pipeline is idle.

6. Supply and power
===================

6.1 Supply pins and grid
------------------------

Signals are routed on met1 to met4, and met5 carries the power grid alone.
The grid has met1 rails along the cell rows, vertical met4 straps clear of
the macros, and horizontal met5 straps across the whole block, which join
the met4 rings of the macros. The supply pins are the met5 straps, whose
place in the abstract of run C15 is listed below.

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

The static drop may not exceed 3% of the supply on each rail, which is
54 mV of 1.80 V at the typical corner. The limit covers the SoC grid and
the block together. The block's own drop is computed with the activity of
the sustained HF workload on the final netlist and 3 mW for each SRAM, fed
at the met5 pins, and the drop of the SoC grid up to those pins adds to
it. The static drop of run C15 has not been measured yet, and its figure
is given in the release section of the README.

The power of run C15 is listed below. It is an estimate, because the SRAMs
are counted at an assumed 3 mW each.

==========================  ================  ====================================================
Figure                      Value (run S10)   Conditions
==========================  ================  ====================================================
power                       94.22 mW          typical corner, sustained HF workload (hf_workload,
                                              seed 1), 3 mW for each SRAM, 34.74 mW for the nine
                                              macros together
==========================  ================  ====================================================

The activity comes from a simulation without cell delays, so glitch power
is left out.

7. SRAMs
========

The nine SRAM macros and their contents are listed in the design
specification, section 8.1. Their Liberty views are typical only, so every
macro timing arc is derated by 10% at every corner, and each figure that
rests on them is an estimate. The power and IR figures count 3 mW for each
macro, which is an assumption and not a result of the views. The views also
put a 0.04 ns slew limit on the address and mask pins that no kit cell
meets, and those pins are held to 0.75 ns instead.

Only port 0 of each macro is used. Port 1 is tied inactive, and each of
its 96 pins has a tie cell of its own within 160 um (floorplan check, run
C15). The 24 pins that face the die edge are reached along the die margin
from the channel at the macro's corner, and the abstract covers those
wires. The tie nets meet the slew limit at every corner (electrical check,
run S9).

The read and tap-word paths of run C15, at the slow corner with extracted
parasitics, are listed below from the SRAM path report. Every SRAM read
and tap-word path meets setup in modes hf and lf. The rows through a macro
rest on the typical-only views and are estimates.

==========================================  ===========================  ===========================
Path                                        Mode hf                      Mode lf
==========================================  ===========================  ===========================
history read to capture flop, setup slack   3.79 to 4.41 ns (estimate)   4.21 to 4.83 ns (estimate)
tap bank read, setup slack                  4.51 ns (estimate)           4.92 ns (estimate)
history read net, dout0 to capture flop     23.2 um at most              23.2 um at most
tap word, worst setup slack                 6.85 ns (lane 0)             7.66 ns (lane 0)
tap word stage to lane 0                    2.26 mm, 3.83 ns             2.26 mm, 3.83 ns
tap word stage to lane 3                    2.14 mm, 3.23 ns             2.14 mm, 3.23 ns
==========================================  ===========================  ===========================

The stages listed are the register-to-register stages longer than 1.5 mm.
The stages to lanes 1 and 2 span 1.32 mm and 1.28 mm. The design
specification, section 11.2, holds a stage to at most 2.5 mm and 4.3 ns.

8. Clock switch test
====================

The switch test runs the routed netlist of run C15 through clock switches
at random phase between running references, and measures the shortest
high and low times at the core root and at two registers at the ends of
the strip. The west register is u_cdc.result_rdata[27] (x = 28.75 um,
seven tree stages below the root) and the east one
g_history[3].u_history.rdata[23] (x = 5,017.45 um, six stages). No high or
low time may be shorter than half the period of ref_hf, 6.1035 ns (design
specification, section 7.2). The results of run C15 are listed below.

==========================  ===============  ===============  ===============  ========================
Run (seed 1)                Root (ns)        West reg (ns)    East reg (ns)    Verdict
==========================  ===============  ===============  ===============  ========================
unit delays                 6.1035, 6.1035   6.1035, 6.1035   6.1035, 6.1035   pass
SDF, slow corner            6.1048, 6.1024   6.2502, 5.9570   6.1680, 6.0392   miss, duty-cycle
                                                                               distortion
SDF, fast corner            6.1047, 6.1023   6.1617, 6.0453   6.1290, 6.0780   miss, duty-cycle
                                                                               distortion
==========================  ===============  ===============  ===============  ========================

Each pair is the shortest high time, then the shortest low time. The SDF
runs are annotated from the extracted layout on all 44,595 cells. The
references are driven with high and low times of 6.1035 to 6.1645 ns
(ref_hf) and 6.5100 to 6.5750 ns (ref_lf). The test makes 31 switches from
HF to LF and 30 back, five each way with the core in reset and five each
way with back-to-back MODE writes, where the second write got an ERROR
response in all ten cases. The first access after power-on is a MODE
write, which was held for one wait state and accepted. With the interlock
of the mux cut, the unit-delay test of run S3 failed as it must, with a
runt of 0.1282 ns at the root.

The timed misses are not runts. At the slow corner a falling edge takes
1.2 to 1.6 ps longer than a rising edge from the reference pin to the core
root, so every low time at the root is that much shorter than at the pin.
At the fast corner the root's low times differ from the pin's by up to
1.2 ps either way. The tree adds more distortion on the way to the
registers, up to 0.147 ns at the west register and 0.065 ns at the east
one at the slow corner (0.058 ns and 0.026 ns at the fast corner). No
pulse during a switch is shorter than the shortest steady pulse, so the
switch itself adds nothing. A reference whose duty cycle is below 50%
shortens these pulses further. The only timing-check violations of the
SDF runs are on the first stages of synchronizers (six at the slow
corner, three at the fast corner), which sample asynchronous data.

9. Open items
=============

The items below are open on run C15. Each is carried with its figure until
a later run closes it.

======================================  =============================================  ==============================
Item                                    Figure                                         Source
======================================  =============================================  ==============================
timed switch test                       root low time 6.1024 ns at ss and 6.1023 ns    switch test, run C15
                                        at ff, 5.9570 ns at the west register (ss)
shift models pessimistic                up to 0.123 ns at ss, 0.062 ns at tt and       model check, run C15
                                        0.039 ns at ff
abstract obstructs met1 to met4         whole die                                      hand-off views, run C15
surviving control mutant                one mutant, equivalent to the design           sign-off, run S3
focusing engine listed as retimed       141 registers paired wrongly                   sign-off, run S3
tap word stages longer than 1.5 mm      2.26 mm and 3.83 ns to lane 0, 2.14 mm and     SRAM path report, run C15
                                        3.23 ns to lane 3, setup met
======================================  =============================================  ==============================

The items are explained below.

* The timed switch test misses 6.1035 ns by duty-cycle distortion, not by
  a runt (section 8). The root misses by 1.1 ps at ss and 1.2 ps at ff, and
  the tree adds up to 0.147 ns at the west register.
* The shift models are pessimistic on the AHB control inputs and the
  clock-to-output of ahb_hreadyout (section 2.4). The error is on the safe
  side, and costs the top that much margin in mode shift.
* The abstract gives no detail below met5, so the top can't route over the
  block on met1 to met4 even where the block leaves tracks free.
* The surviving mutant sets the state term of last_write in mf_sequencer
  to 1. The write slot wraps to 0 on the last history write, so it reaches
  its last value only in the writing state. The bench ran unchanged with
  the mutation applied by hand, and the sign-off proof did not finish
  within its time.
* The RTL check paired 141 registers of the focusing engine wrongly, so the
  engine is listed as retimed, and the equivalence checker proves the
  placed netlist equal to the RTL.
* The tap word registers sit beside the tap banks, so the stages to lanes
  0 and 3 are longer than the 1.5 mm of the plan (section 7). The design
  specification, section 11.2, restates the budget as a stage of up to
  2.5 mm and 4.3 ns, which both stages meet, and the worst tap word slack
  is 6.85 ns in mode hf.

Run C15 closes the misses that run S3 left open, as recorded in the run
log. The core insertion meets its limit (section 3.2), the four scan roots
are balanced in mode shift (section 4.3), every port 1 pin has a tie of its
own and its net meets the slew limit, and the AHB and hresetn budgets are
counted from the hclk pin and met. The record check will run again in the
final sign-off, together with the static IR drop, DRC and LVS of run C15,
which are not measured yet. The final sign-off verdict and the release are
given in the README.
