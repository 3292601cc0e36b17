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
macros and 39,844 cells besides taps, fill and decap, 1,003 of them spare
cells and their ties, none of them in use (run S34). It is a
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

The notes describe release 1.4, whose layout H7 of the run log is a new
base layout of the release 1.3 function for the 98.304 MHz HF grade
(ref_hf at 10.172 ns), which also runs at the 81.92 MHz grade of the
releases before it (section 3.5). It is routed, repaired on its extracted
parasitics and filled, and is extracted at the slow, typical and fast
corners. Each table names the run and the check that gave its figures.
The sign-off figures of release 1.4 come from run S34, its complete
sign-off, and the figures at 81.92 MHz from the project's own runs on the
same layout. Tables that name layout G11 (release 1.3, run S31), M1
(release 1.2, run S23), C19 (release 1.1) or C15 (release 1.0) hold
figures that were not taken again on H7, and are kept where the releases
are compared. Figures that rest on the typical-only SRAM views, on the
assumed SRAM power or on an abstract are marked as estimates. The items
still open are listed in section 10. The final sign-off verdict and the
release of the block are given in the README.

2. Hand-off views
=================

2.1 Building the views
----------------------

``make handoff`` writes every view of the released layout into
build/handoff (the make variable HANDOFF_DIR), with a checksum list and the
reports of the abstract and the model check. It builds release 1.2 first
(build/release) and takes its views from there. The views are built from
the layout and are never committed. For layout M1 (release 1.2) the whole
set took about two minutes on four threads beside other runs.

Each timing view is written in a session of its own with one mode and one
corner loaded. A model written with several corners loaded can take the
clock-to-output of the slow corner at the fast one, which hides hold misses
at the top.

2.2 Views
---------

The views of layout M1 are listed below with how each one is made.

=====================================  ===============================================  ================================================
File                                   Made by                                          Content
=====================================  ===============================================  ================================================
umpqua_rlp.odb, umpqua_rlp.def         copy of the final database and DEF               routed block, for ECOs and flat timing at the top
umpqua_rlp.gds                         copy of the final GDS of the gds target          merged layout of the block, cells and macros
umpqua_rlp.lef                         abstract writer, every used layer blocked,       abstract, pins, antenna data, met5 supply straps
                                       then opened on met5
umpqua_rlp.v                           copy of the final netlist                        45,006 instances with the nine macros, taps,
                                                                                        fill and decap left out
umpqua_rlp_pg.v                        netlist writer with supply pins                  all 375,780 instances, for LVS at the top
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

The abstract of layout M1 obstructs the whole die on nwell, pwell, li1 and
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
another corner. Its results on the views of layouts L3 and H7 are listed
below (``make handoff`` on each).

=========================  =====  =============================================  =============================================
Models                     Arcs   Layout L3                                      Layout H7
=========================  =====  =============================================  =============================================
hf and lf, ss_100C_1v60    622    pass, every arc within 10 ps                   pass, 1 arc pessimistic by 0.011 ns
hf and lf, tt and ff       622    pass, every arc within 10 ps                   pass, every arc within 10 ps
shift, ss_100C_1v60        676    pass, 31 arcs pessimistic by up to 0.083 ns    pass, 31 arcs pessimistic by up to 0.073 ns
shift, tt_025C_1v80        676    pass, 32 arcs pessimistic by up to 0.041 ns    pass, 17 arcs pessimistic by up to 0.044 ns
shift, ff_n40C_1v95        676    pass, 33 arcs pessimistic by up to 0.026 ns    pass, 14 arcs pessimistic by up to 0.012 ns
=========================  =====  =============================================  =============================================

The pessimistic arcs are clock-to-output arcs of ahb_hrdata and
ahb_hreadyout: the early and late ones in mode shift, the largest
0.083 ns at ss on L3, 0.073 ns on H7 and 0.022 ns on M1 (release 1.2).
Layout G11 (release 1.3) was pessimistic by up to 0.051 ns. The views of release 1.1 (run C19) were pessimistic by up to 0.035 ns in mode
shift. The views of release 1.0 (run
C15) were pessimistic by up to 0.123 ns in mode shift, on the AHB control
inputs and ahb_hreadyout, which run S3 traced to the model writer. On the
views of run S3 the check also failed, as it must, with 622 problems when
the hf model of the fast corner was compared with the block at the slow
corner.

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

The insertion from each clock pin in the Liberty models of layout L3 is
listed below. The figures are for a rising edge with no slew at the pin
and carry no derate. A slow edge at the pin adds about 0.3 ns at ss at the
0.75 ns slew limit, and the models also hold the falling-edge tables. In
modes hf and lf the earliest sinks behind a reference pin are the
synchronizers of the clock mux, which sit on a short branch of their own,
and the reference that is not selected clocks nothing else.

========  ======  ======================  ===============  ===============  ===============
Pin       Mode    Sinks                   ss min, max      tt min, max      ff min, max
========  ======  ======================  ===============  ===============  ===============
ref_hf    hf      core and synchronizers  0.908, 3.154     0.489, 1.767     0.326, 1.206
ref_lf    lf      core and synchronizers  0.902, 3.176     0.485, 1.782     0.323, 1.216
ref_hf    lf      synchronizers only      0.908, 0.926     0.489, 0.498     0.326, 0.331
ref_lf    hf      synchronizers only      0.902, 0.916     0.485, 0.491     0.323, 0.327
hclk      hf, lf  hclk domain             1.816, 1.997     0.991, 1.082     0.661, 0.720
scan_clk  shift   every register          9.957, 10.525    5.358, 5.599     3.399, 3.638
========  ======  ======================  ===============  ===============  ===============

The hclk tree of release 1.5 reaches 1.997 ns at ss (2.032 ns in release
1.4, 3.113 ns in the models of release 1.2), and the AHB budgets are met
from the pin with it.

All figures are in ns. The core tree is checked against its limits
(design specification, section 10.3) by the clock report, which reads the
extracted parasitics of layout L3 and applies the derates and the port
driver of the constraints. It covers the core registers and macros only,
at the slow and fast corners, as listed below.

=====  ======  =====  ==============  ==============  =========  ===============  =================
Mode   Corner  Sinks  Insertion max   Insertion min   Skew       Port regs, mean  Port regs, spread
=====  ======  =====  ==============  ==============  =========  ===============  =================
hf     ss      10318  3.370           2.969           0.401      3.154            0.111
lf     ss      10318  3.402           3.001           0.401      3.186            0.111
hf     ff      10318  1.286           1.075           0.211      1.179            0.043
lf     ff      10318  1.299           1.088           0.211      1.192            0.043
limit  ss      --     3.8             --              0.6        --               0.3
=====  ======  =====  ==============  ==============  =========  ===============  =================

All figures are in ns. Every figure meets its limit in both modes, and the
latest insertion leaves 0.40 ns under the limit in mode lf; the plan's
3.3 ns is missed in both modes (section 10). The port registers are the
78 registers of the sample input and beam output ports on the two long
edges. Release 1.4 (layout H7) read 3.299 and 3.323 ns, with 0.432 ns of
skew and 0.079 ns of port spread. Release 1.3 (layout G11) read 3.533 and 3.564 ns,
with 0.593 ns of skew and 0.112 ns of port spread; release 1.2 (M1) read
3.520 and 3.536 ns with 0.469 ns of skew. The tree of release 1.5 is
described in the design specification, section 10.1.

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
reads 0, writes MODE and waits for STATUS.SWITCHING to read 0, or from
release 1.2 for STATUS.SWITCH_DONE or its interrupt (section 9.5). It then
loads taps for the new mode if they differ, and sets RUN again. A MODE
write at any other time gets an ERROR response and leaves the clock as it
is. The switch itself is covered in section 8.

3.5 Speed grades
----------------

A part of release 1.4 or 1.5 runs in HF mode at either grade below. The
constraints, the design description and the sign-off runs set the
98.304 MHz grade; the 81.92 MHz grade is timed on the same layout by
``make grade-timing``, which copies the constraints with ref_hf and
core_hf at 12.207 ns (run R1 on H7, R3 on L3). LF mode, hclk and
scan_clk are the same in both.

==============  =========  ==========  ===============  ====================================
Grade           ref_hf     HF sample   Half period      Timed by
==============  =========  ==========  ===============  ====================================
98.304 MHz      10.172 ns  192 kS/s    5.086 ns         sign-off (runs S34, S36), own timing
                                                        (R2, R4)
81.92 MHz       12.207 ns  160 kS/s    6.104 ns         own timing (runs R1, R3)
==============  =========  ==========  ===============  ====================================

The port budgets are the neighbors' own path delays and stay as in
section 3.3 at both grades. At 10.172 ns they leave the strip the time
below, counted from the reference pin at the slow corner.

=====================================  ==========================================  ===============
Path                                   Time left at 10.172 ns                      Layout L3
=====================================  ==========================================  ===============
beam output and s_axis_tready          10.172 - 0.35 - 4.9 = 4.92 ns for           +0.390 ns slack
                                       insertion and clock-to-pin                  (H7 +0.678 ns)
sample input, pin to register          10.172 - 5.5 - 0.35 + early insertion,      +0.133 ns slack,
                                       less setup, about 7.3 ns                    s_axis_tvalid
                                                                                   (H7 +0.169 ns)
SRAM read, falling edge to capture     5.086 - 0.58 - 0.35 - 0.15, about 4.0 ns    met (slack)
mux synchronizers, half cycle          5.086 ns                                    met (slack)
=====================================  ==========================================  ===============

The crossing bounds are the same at both grades. Held data and requests
between hclk and the core, and between the two references, are bounded at
10.0 ns, below one core period of the faster grade. The hresetn release
into the core's bus reset synchronizer and the rst_n release into the
reset synchronizers keep 12.0 ns, since the 11.0 ns input budget of
hresetn alone exceeds 10.0 ns and no data is held behind a reset release
(design specification, section 7.6).

The figures of the two grades on layout H7 are listed below (ns, mW). The
slacks are the worst over modes hf and lf, at ss for setup and at every
corner for hold.

==========================================  =================  =================
Figure                                      98.304 MHz         81.92 MHz
==========================================  =================  =================
setup slack, sign-off                       +0.171 (S34)       --
setup slack, own timing                     +0.176 (R2)        +1.114 (R1)
worst register-to-register setup            +0.348 (R2)        +2.383 (R1)
strip outputs, setup                        +0.678 (R2)        +2.713 (R1)
hold slack, sign-off                        +0.113 (S34)       --
hold slack, own timing                      +0.128 (R2)        +0.128 (R1)
core insertion hf / lf, skew                3.299 / 3.323,     the same
                                            0.432
power, HF workload, tt                      74.67 (S34),       67.98 own (W2)
                                            75.20 own (W1)
==========================================  =================  =================

The power at 81.92 MHz is the project's own report with the locked bench
run at 12.207 ns (``make power POWER_PERIOD=12.207`` with the constraints
of the grade). At 98.304 MHz the plan estimated about 75.6 mW.

4. Scan
=======

4.1 Test mode
-------------

In test the SoC drives test_mode high. Every clock domain root, including
the two reference branches inside the clock mux, then runs on scan_clk, and
every reset synchronizer is bypassed. scan_en shifts the eight chains and
opens every clock gate, the 581 gates that synthesis infers from the load
enables (and their copies) as well as the gates of the lanes and SRAM
banks, so every register shifts on every scan_clk edge. The bypass of each
reset synchronizer is a mux2 that the scan stage puts in with the scan
flops, on test_mode, as in release 1.2, where it came from the RTL. In
capture (test_mode high, scan_en low) a gate passes the clock only where
its enable is high, as in functional use, so a capture cycle tests the
enable logic too. The tester holds rst_n and hresetn high while it
shifts, because with the synchronizers bypassed a reset pulse would clear
the chains, and holds ref_hf, ref_lf and hclk at a constant. In functional
use test_mode and scan_en must be held low.

Only shift is a closed test mode. Capture with test_mode high and scan_en
low is not signed off.

4.2 Chains
----------

Chain k runs from scan_in[k] to scan_out[k]. The chains of layout M1
(release 1.2), as traced from the layout by scripts/scan_trace.tcl
(``make scan-trace``), are listed below. The metal change stitched its
three registers into chain 0 (section 9.5). The other spare registers are
in no chain.

=====  =====  ============  =================================  ======================
Chain  Flops  Shift cycles  Lockup latch                       Domains
=====  =====  ============  =================================  ======================
0      1306   1306          scan_lockup_0_0, hclk to core      hclk, core
1      1302   1302          scan_lockup_1_0, hclk to core      hclk, core
2      1302   1302          none                               core
3      1302   1302          none                               core
4      1302   1302          none                               core
5      1301   1301          scan_lockup_5_0, hclk to core      ref_hf, hclk, core
6      1301   1301          scan_lockup_6_0, hclk to core      ref_lf, hclk, core
7      1302   1302          none                               core
=====  =====  ============  =================================  ======================

The chains hold all 10,420 scan flops in use. Chains 5 and 6 start with the
synchronizer of the glitch-free mux on one reference branch each, whose
second stage captures on the falling edge, then pass through one bit of
the hclk synchronizer that returns the mux state to the bus side
(u_clock_root.u_enable_sync) into the core. Each of the four lockup
latches sits where a chain passes from the hclk domain to the core. A
full load takes 1,306 shift cycles, which is 52.2 us at 25 MHz (1,303
cycles in release 1.1). The scan shift check of layout M1 shifts a
walking one through every chain of the routed netlist, as traced from the
layout, with zero-delay cell models, and found no mismatch in 20,912
bits.

scan_en drives the scan enable of every scan flop and clock gate, 10,430
loads at the scan stage (the unused spare registers take their scan
enable from their tie, and the three that release 1.2 uses from the
nearest branch of the tree), through a buffer tree built by the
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
run C19, as the shift stage measured it at ss in mode shift with
estimated wires, is listed below.

=============  ===========  ==========  ===========
Root           Before (ns)  After (ns)  Delay cells
=============  ===========  ==========  ===========
core           7.523        11.661      5
hclk           11.560       11.560      0
ref_hf branch  5.429        11.708      8
ref_lf branch  5.423        11.692      8
=============  ===========  ==========  ===========

The means of the four roots end within 0.148 ns of each other. The shift
stage then added 111 cells for shift hold and 25 on the test nets. After
routing, the repair of the routed layout, which times the functional and
shift modes together, found a worst hold slack of -0.115 ns on the
extracted layout and repaired it without taking functional setup slack.
In the shift models scan_clk reaches every register between 10.718 and
11.167 ns at ss (section 3.2), so the port registers lie well within the
1.2 ns of their mean that the design specification requires (section
7.4). The shift slacks of layout M1, from the slack check of run S23 with
extracted parasitics, are listed below. They are those of release 1.1
(run S18) within 1 ps.

======  ==========  =========
Corner  Setup (ns)  Hold (ns)
======  ==========  =========
ss      +16.956     +0.350
tt      +18.280     +0.205
ff      +18.922     +0.120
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
place in the abstract of run C19 is listed below.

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
it. The block's own drop in run S36 is 0.77 mV (0.043%) on the worse
rail, so almost all of the 3% is left to the SoC grid.

The power of layout L3 at 10.172 ns is listed below beside those of
layouts H7 at 10.172 ns and G11 and M1 at 12.207 ns. It is an estimate,
because the SRAMs are counted at an assumed 3 mW each, and the activity
comes from a simulation without cell delays, so glitch power is left out.

==========================  ================  ================  ================  ================  =====================================
Figure                      M1 (run S23)      G11 (run S31)     H7 (run S34)      L3 (run S36)      Conditions
==========================  ================  ================  ================  ================  =====================================
power                       94.42 mW          67.57 mW          74.67 mW          63.76 mW          typical corner, sustained HF workload
                                                                                                    (hf_workload, seed 1), 3 mW for each
                                                                                                    SRAM
SRAM macros                 34.74 mW          34.74 mW          35.96 mW          35.96 mW          Liberty power and 27 mW for the nine
clock network               19.01 mW          18.55 mW          21.73 mW          13.11 mW          tree, clock gates and root muxes
sequential                  34.43 mW          8.70 mW           10.24 mW          8.03 mW           registers and latches
combinational               6.24 mW           5.57 mW           6.74 mW           6.66 mW           logic cells
static drop, worst rail     0.66 mV (0.037%)  0.66 mV (0.037%)  0.73 mV (0.041%)  0.77 mV (0.043%)  fed at the met5 pins
==========================  ================  ================  ================  ================  =====================================

6.3 Where the power goes
------------------------

The breakdowns below come from the project's own power report (``make
power``), which runs the locked testbench on the routed netlist without
cell delays, writes the activity of every pin, clock pins included, and
takes it with the layout's typical SPEF at tt. On layout M1 it reads
95.22 mW against sign-off's 94.42 mW (0.8%, all of it from the layout's
own extraction against sign-off's). The register clock part is the power
of a second pass with every register pin but the clock held still.

Release 1.4 (layout H7) reads 75.20 mW at 10.172 ns (run W1) against
sign-off's 74.67 mW (run S34), and 67.98 mW at 12.207 ns (run W2), where
G11 reads 67.95 mW (run W3). Its clock network takes 18.55 mW at
12.207 ns against 18.80 mW on G11, and 22.09 mW at 10.172 ns. The run
record of release 1.4, section 5, lists its groups; the tables below are
those of releases 1.2 and 1.3 at 12.207 ns.

The categories of each workload on both layouts are listed below (mW).

=========================  ========  ========  ========  ========  ========  ========
Category                   M1 HF     G11 HF    M1 LF     G11 LF    M1 idle   G11 idle
=========================  ========  ========  ========  ========  ========  ========
SRAMs, with 3 mW each         34.74     34.74     34.18     34.18     27.14     27.14
clock network                 19.64     18.80     18.62     17.43     18.49     16.68
register clock pins           32.97      7.31     31.21      6.16     30.89      3.27
register data                  1.50      1.43      0.68      0.64      0.00      0.00
combinational logic            6.36      5.67      4.44      4.06      0.00      0.00
leakage                        0.00      0.00      0.00      0.00      0.00      0.00
total                         95.22     67.95     89.13     62.47     76.52     47.09
=========================  ========  ========  ========  ========  ========  ========

The HF workload by unit is listed below (mW). Clock counts the tree cells
and gates that serve the unit, and regs the clock pins of its registers. The shared tree is the trunk, its taps and their delay cells.

=====================  ========  ========  ========  ========  ========  ========
Unit                   M1        M1        M1        G11       G11       G11
                       total     clock     regs      total     clock     regs
=====================  ========  ========  ========  ========  ========  ========
focusing engine           31.51      7.48     19.16     15.76      7.88      3.58
history                   18.68      0.09      0.33     18.76      0.28      0.22
lanes and sequencer        8.86      1.26      2.91      8.44      1.42      2.45
taps                       8.47      0.01      0.29      8.42      0.13      0.21
delay line                 8.39      0.32      1.56      7.07      0.43      0.12
beam output                5.59      1.83      3.75      1.05      0.83      0.21
sample input               5.12      1.24      3.85      3.41      3.22      0.17
AHB registers, cdc         1.46      0.32      1.07      0.94      0.57      0.32
clock root                 0.31      0.26      0.04      0.21      0.17      0.04
shared tree                6.81      6.81      0.00      3.90      3.90      0.00
=====================  ========  ========  ========  ========  ========  ========

Release 1.5 (layout L3) reads 63.76 mW at 10.172 ns in sign-off (run
S35) against 74.67 mW for release 1.4, and 64.15 mW in the project's own
report (run W4) against 75.20 mW (run W1). The table by unit and
clock-tree level, runs/power_table_l3.rst, is written by ``make
power-table`` from the own report, and runs/power_table_h7.rst is that of
release 1.4. Its levels are listed below (mW at 10.172 ns).

=====================  ======  ======  =========================================
Level                  H7      L3      Cells
=====================  ======  ======  =========================================
trunk and root           0.68    0.71  root muxes and trunk inverters
taps                     1.91    2.07  taps, their splits and delay cells
mid buffers              6.79    3.41  local tree buffers above the leaves
leaf buffers             2.09    1.98  buffers that drive registers
leaf delay cells         2.98    0.68  592 on H7, 310 on L3
gates                    7.18    4.13  gates and copies, 1,774 cells on H7
register clock pins      8.66    6.51  internal power of the clock pins
register data            1.62    1.57
combinational            6.87    6.79
SRAMs                   35.96   35.96  Liberty power and 3 mW for each macro
other clocks             0.46    0.36  hclk and reference trees
total                   75.20   64.15
=====================  ======  ======  =========================================

The units of both releases are listed below (mW at 10.172 ns). Clock
counts the tree cells and gates that serve the unit, and regs the clock
pins of its registers. The shared tree is the trunk, its taps and the
buffers that serve several units.

=====================  ========  ========  ========  ========  ========  ========
Unit                   H7        H7        H7        L3        L3        L3
                       total     clock     regs      total     clock     regs
=====================  ========  ========  ========  ========  ========  ========
focusing engine           17.56      8.74      4.30      8.71      2.25      2.22
history                   19.81      0.31      0.25     19.74      0.24      0.25
lanes and sequencer       10.96      2.54      2.86     10.88      2.32      2.86
taps                       8.73      0.08      0.25      8.75      0.10      0.25
delay line                 7.58      0.85      0.15      7.23      0.49      0.15
beam output                1.54      1.27      0.25      1.14      0.88      0.25
sample input               2.15      1.92      0.20      2.15      1.93      0.20
AHB registers, cdc         0.96      0.53      0.37      0.82      0.48      0.29
clock root                 0.22      0.18      0.04      0.21      0.17      0.04
shared tree                5.69      5.67      0.00      4.50      4.48      0.00
=====================  ========  ========  ========  ========  ========  ========

Each lever of release 1.5 is listed below with its gain on the own report
at 10.172 ns (run record of release 1.5, section 3).

==========================================  ===========================  ========
Lever                                       Layout                       Gain (mW)
==========================================  ===========================  ========
focusing stages loaded on their valid bits  L1, with the moved gates     10.15
and the ring's and focusing stages' gates
moved up the tree (99 in the place of 352)
delay writer's hold gates moved up, leaf    L2                           0.89
delay cells 0.1 ns short of the target
==========================================  ===========================  ========

The first lever cannot be split between its parts on one layout, but
the table shows where it acted: the register clock pins of the focusing
engine fell from 4.30 to 2.22 mW with the valid-bit loads, and its gates,
mid buffers and delay cells from 8.74 to 2.25 mW with the moved gates.
The moved gates are those of the ring (4,960 registers), the ten
focusing stages and the delay writer's hold registers, 121 gates in the
place of 368, with 380 leaf buffers of their own. The sample input's
gates stay at the leaves, since their enables come from the staging
logic and not from a register (2.47 mW could stop there), and the trunk,
taps and mid buffers keep their sizes.

The workloads of both releases are listed below (mW, own report). The
81.92 MHz figures run the bench with ``+period_ns=12.207``.

=========================  ========  ========
Workload                   H7        L3
=========================  ========  ========
HF at 10.172 ns               75.20     64.15
HF at 12.207 ns               67.98     58.76
LF at 13.020 ns               62.98     54.00
idle, mode hf                 50.74     39.50
=========================  ========  ========

The LF workload is lf_workload with seed 2, and the idle case is the block
configured and running with its clocks in mode hf and no sample offered
(tests/power/idle_tb.sv, 100 to 200 us). The idle figure of G11 is mostly
the SRAMs' assumed 27 mW; M1 spent 49.4 mW of clock power while idle.

Every load enable of eight bits or more drives a sdlclkp_4 clock gate
(design specification, section 10.5): 581 gates over 8,496 registers,
copied to 1,447 gates at the layout so that each drives at most 16
registers within 80 um. With the 976 lane registers behind their gates,
9,472 of the 10,420 registers are behind a gate. On the HF workload the registers are gated in 78.9% of their cycles on
average (runs/register_activity_1_3.rst), the recursion ring in 90.7%, the
beam FIFO in 95.3% and the sample buffers in 95.9%. The
register activity table, runs/register_activity.rst, lists every group
with its share of new values, its gated share and its clock power.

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
C19). The 24 pins that face the die edge are reached along the die margin
from the channel at the macro's corner, and the abstract covers those
wires. The tie nets meet the slew limit at every corner (electrical check,
run S18).

The read and tap-word paths of layout M1 (release 1.2), at the slow corner
with extracted parasitics, are listed below from the SRAM path report of
run S23's own checks. They are those of run C19, which the metal change
does not touch.
Every SRAM read and tap-word path meets setup in modes hf and lf. The rows
through a macro rest on the typical-only views and are estimates.

==========================================  ===========================  ===========================
Path                                        Mode hf                      Mode lf
==========================================  ===========================  ===========================
history read to capture flop, setup slack   3.83 to 4.46 ns (estimate)   4.24 to 4.87 ns (estimate)
tap bank read, setup slack                  4.53 ns (estimate)           4.94 ns (estimate)
history read net, dout0 to capture flop     28.9 um at most              28.9 um at most
tap word, worst setup slack                 6.76 ns (lane 3)             7.57 ns (lane 3)
tap word stage to lane 0                    1.82 mm, 3.43 ns             1.82 mm, 3.43 ns
tap word stage to lane 2                    1.63 mm, 2.67 ns             1.63 mm, 2.67 ns
tap word stage to lane 3                    2.47 mm, 3.53 ns             2.47 mm, 3.53 ns
==========================================  ===========================  ===========================

The stages listed are the register-to-register stages longer than 1.5 mm.
The stage to lane 1 spans 0.76 mm. The design specification, section
11.2, holds a stage to at most 2.5 mm and 4.3 ns. Release 1.0 (run C15)
had stages of 2.26 mm to lane 0 and 2.14 mm to lane 3.

8. Clock switch test
====================

The switch test runs the routed netlist through clock switches at random
phase between running references, and measures the shortest high and low
times at the core root and at two registers at the ends of the strip. On
run C19 (release 1.1) the west register is u_cdc.u_bus_reset_sync.second
(x = 34.73 um, seven tree stages below the root) and the east one
g_history[3].u_history.rdata[23] (x = 5,017.45 um, six stages). No high or
low time may be shorter than half the period of ref_hf, 6.1035 ns (design
specification, section 7.2). The bench of release 1.2 also expects
STATUS.SWITCH_DONE after every switch. On layouts G11 and H7 the east
register is g_history[3].u_history.read_pending (x = 3,995.79 um on H7,
six stages). Release 1.4 also runs the same switches with ref_hf at
10.172 ns against its own half period of 5.086 ns, on a copy of the locked
bench that differs from it in those two values only (``make
switch-test-timed-98``). The results of layouts L3, H7, G11, M1, C19 and
C15 are listed below.

==========================  ===============  ===============  ===============  ========================
Run (seed 1)                Root (ns)        West reg (ns)    East reg (ns)    Verdict
==========================  ===============  ===============  ===============  ========================
L3, unit delays             6.1035, 6.1035   6.1035, 6.1035   6.1035, 6.1035   pass (own checks, S36)
L3, SDF, slow corner        6.1084, 6.0986   6.2017, 6.0053   6.0803, 6.1267   miss, duty-cycle
                                                                               distortion
L3, SDF, fast corner        6.1064, 6.1006   6.1341, 6.0729   6.0941, 6.1129   miss, duty-cycle
                                                                               distortion
L3 at 98.304 MHz, unit      5.0861, 5.0861   5.0861, 5.0861   5.0861, 5.0861   pass (own checks, S36)
L3 at 98.304 MHz, SDF, ss   5.0910, 5.0812   5.1843, 4.9879   5.0629, 5.1093   miss, duty-cycle
                                                                               distortion
L3 at 98.304 MHz, SDF, ff   5.0890, 5.0832   5.1167, 5.0555   5.0767, 5.0955   miss, duty-cycle
                                                                               distortion
H7, unit delays             6.1035, 6.1035   6.1035, 6.1035   6.1035, 6.1035   pass (own checks, S34)
H7, SDF, slow corner        6.1093, 6.0977   6.1539, 6.0531   6.0858, 6.1212   miss, duty-cycle
                                                                               distortion
H7, SDF, fast corner        6.1071, 6.0999   6.1144, 6.0926   6.0942, 6.1128   miss, duty-cycle
                                                                               distortion
H7 at 98.304 MHz, unit      5.0861, 5.0861   5.0861, 5.0861   5.0861, 5.0861   pass (own checks, S34)
H7 at 98.304 MHz, SDF, ss   5.0919, 5.0803   5.1365, 5.0357   5.0684, 5.1038   miss, duty-cycle
                                                                               distortion
H7 at 98.304 MHz, SDF, ff   5.0897, 5.0825   5.0970, 5.0752   5.0768, 5.0954   miss, duty-cycle
                                                                               distortion
G11, unit delays            6.1035, 6.1035   6.1035, 6.1035   6.1035, 6.1035   pass (own checks, S31)
G11, SDF, slow corner       6.1113, 6.0957   6.2057, 6.0013   6.1203, 6.0867   miss, duty-cycle
                                                                               distortion
G11, SDF, fast corner       6.1082, 6.0988   6.1289, 6.0781   6.1058, 6.1012   miss, duty-cycle
                                                                               distortion
M1, unit delays             6.1035, 6.1035   6.1035, 6.1035   6.1035, 6.1035   pass (own checks, S23)
M1, SDF, slow corner        6.1065, 6.1007   6.2189, 5.9883   6.1692, 6.0380   miss, duty-cycle
                                                                               distortion
M1, SDF, fast corner        6.1064, 6.1006   6.1413, 6.0657   6.1303, 6.0767   miss, duty-cycle
                                                                               distortion
C19, unit delays            6.1035, 6.1035   6.1035, 6.1035   6.1035, 6.1035   pass (own checks, S18)
C19, SDF, slow corner       6.1064, 6.1006   6.2187, 5.9883   6.1691, 6.0379   miss, duty-cycle
                                                                               distortion
C19, SDF, fast corner       6.1064, 6.1006   6.1413, 6.0657   6.1303, 6.0767   miss, duty-cycle
                                                                               distortion
C15, SDF, slow corner       6.1048, 6.1024   6.2502, 5.9570   6.1680, 6.0392   miss, duty-cycle
                                                                               distortion
C15, SDF, fast corner       6.1047, 6.1023   6.1617, 6.0453   6.1290, 6.0780   miss, duty-cycle
                                                                               distortion
==========================  ===============  ===============  ===============  ========================

Each pair is the shortest high time, then the shortest low time. The SDF
runs of C19 are annotated from the extracted layout on all 44,743 cells. The
references are driven with high and low times of 6.1035 to 6.1645 ns
(ref_hf) and 6.5100 to 6.5750 ns (ref_lf). The test makes 31 switches from
HF to LF and 30 back, five each way with the core in reset and five each
way with back-to-back MODE writes, where the second write got an ERROR
response in all ten cases. The first access after power-on is a MODE
write, which was held for one wait state and accepted. With the interlock
of the mux cut, the unit-delay test of run S3 failed as it must, with a
runt of 0.1282 ns at the root.

The timed misses are not runts, at either grade. On L3 the root's low
time is 4.9 ps short of the pin's at the slow corner, and the tree takes
up to 0.098 ns from the west register's low time, 0.048 ns more than on
H7. The SDF runs of L3 also report timing-check violations in the first
9.2 ns of the slow-corner runs (20 at 81.92 MHz, 4 at 98.304 MHz), at
the first clock edges after time zero, while the netlist is still
settling from its initial values (gate copies, the seed write register
and history write data). One more, at the fast corner at 98.304 MHz
(23,205.9 ns), is a setup miss of 60 ps at a gate copy of the sequencer's
history write data, whose enable is the sequencer state; that state is
changed out of step with the clock only by the core reset, which the
bench asserts at a random point, but that this violation falls on such
an assertion was not checked. Every other violation is on the first
stage of a synchronizer. On H7 the distortion
is the same in absolute terms at both periods: the root's low time is
5.8 ps short of the pin's at the slow corner and the west register's
0.050 ns, so each point misses by about as much at 98.304 MHz as at
81.92 MHz, on a shorter half period. The limit is 5.086 ns at 98.304 MHz.
The timing-check violations of the H7 runs are all on the first stages
of synchronizers (nine at the slow corner, two at the fast corner at
81.92 MHz). On G11 the root's low time is 7.8 ps
short of the pin's at the slow corner, and the tree takes up to 0.102 ns
more at the west register; G11's timed runs were made in the working tree
of commit 4ea6a5d (``make switch-test-timed``). On C19 a falling edge takes 2.9 to
4.4 ps longer than a rising edge from the reference pin to the core root
at the slow corner (0.9 to 2.9 ps at the fast corner), so every low time
at the root is that much shorter than at the pin. The tree adds more
distortion on the way to the registers, up to 0.117 ns at the west
register and 0.067 ns at the east one at the slow corner (0.038 ns and
0.027 ns at the fast corner). No
pulse during a switch is shorter than the shortest steady pulse, so the
switch itself adds nothing. A reference whose duty cycle is below 50%
shortens these pulses further. The only timing-check violations of the
SDF runs are on the first stages of synchronizers (six at the slow
corner, three at the fast corner), which sample asynchronous data.

9. Spare cells and metal-only changes
=====================================

9.1 Spare map and mix
---------------------

Release 1.1 carries 59 fixed clusters of spare cells, so that a late fix
can be made in the metal layers alone. Every standard cell lies within
300 um (Manhattan) of a cluster, and no cluster stands in the band center
or over lane 1, where routing is densest. Each cluster holds the cells
below, named spare_K_KIND for cluster K (1 to 59), with the tie
spare_K_tie. The map of every spare with its master, place and
orientation is written by the grid stage (build/flow/reports/spares.txt).

==================  ================================================
Kinds               Cells
==================  ================================================
sdfrtp, sdfxtp      scan flip-flops with and without reset
clock_gate          sdlclkp_1
mux2, a22o, xor2    mux2_1, a22o_1, xor2_1
nand2_0, nand2_1    nand2_1
nor2_0, nor2_1      nor2_1
a21oi, o21ai        a21oi_1, o21ai_1
inv_2, inv_4        inv_2, inv_4
buf_2, buf_4        buf_2, buf_4
==================  ================================================

The tie's LO output (net spare_K_low) holds every input of the two
registers and the clock gate, clock and reset included, and its HI output
(spare_K_high) every gate input. Outputs are open. The spares are not in
the scan chains, so a register put to use is not scanned unless the same
change routes a chain through it, as release 1.2 does.

Release 1.2 used 66 spares in clusters 3, 5, 6, 7, 9 and 16 of layout M1.
Release 1.3 is a new base and uses none: all 1,003 spares and ties of
layout G11 are whole. The map below is generated from G11 (``make
spare-map``); a later change names the cells it uses in each cluster.
The floorplan check accepts a used spare only where the edit list names
it.

.. include:: spare_map.rst

9.2 Revision field
------------------

ID[7:0] is the revision field, 0x01 in release 1.1 and 0x02 in release
1.2 (interface specification, section 3.6). Bit N comes from the tie
u_ahb_regs.u_revision.g_bit[N].u_tie: the read logic is wired to its HI
output for a 1 and to LO for a 0, and the other output is free. Each
metal change of the release should set a new value.

9.3 ECO stage
-------------

A change is written as an edit list (connect, disconnect, create_net and
revision lines, against spare cells, revision ties and nets of the
layout database) and applied by ``make metal-eco ECO_FILE=LIST
ECO_BASE=build/flow ECO_DIR=FOLDER``. The stage reroutes only the edited
nets on the routed and filled layout, extracts SPEF at three corners and
writes the database, netlist and GDS. It stops on any added, removed,
moved, resized or turned cell, fill, taps, decap and diodes included, and
on any router, DRC or antenna violation, since a metal change can place
no diode. Before it writes anything, it checks every touched net at the
slow and fast corners, each in a session of its own, in modes hf, lf and
shift: slew within 0.75 ns and the Liberty limit, load within the driver's
maximum capacitance, and no negative setup or hold slack through the net
(build/ECO_DIR/reports/eco_check_slow.rpt and _fast.rpt). Each mode and
corner is timed in an OpenROAD session of its own (flow/eco_timing.tcl),
which extracts the edited DEF with the kit's RC rules as sign-off does and
reads the mode SDC with its derates and uncertainty. Its figures equal
sign-off's on every touched endpoint of layout M1 (section 9.5) and read
the hold of draft D2 on HWDATA[3] at sign-off's +0.023 ns. Until release
1.3 the check timed the nets in the layout tool, whose own extraction and
slew rule for cells with tied inputs read hold up to 0.09 ns kinder than
sign-off; the derates were applied all along, and the text of release 1.2
that blamed a missing derate was wrong (runs/g1-s31-release-1-3.rst,
section 4). The check stops if a mode lacks the design-wide derates or the
clock uncertainty.

A change is proven metal-only by ``make base-compare
BASE_REFERENCE=build/flow/final.gds BASE_CANDIDATE=FOLDER/final.gds``,
which compares every layer below mcon, shape by shape over the flattened
layout, and fails on any difference. The change's netlist is then proven
equal to the RTL changed the same way (tools/equivalence.sh with
DESIGN_JSON naming the changed RTL), and the sign-off command runs on the
changed layout with ``-D layout=FOLDER``, where its frozen check compares
ports, placement, base layers, pins and outline with the 1.1 DEF.

9.4 Trial change
----------------

A trial change, T1, was made on a copy of layout C19 and is not
released: revision 0x02, and ID[5] read from the spare register of
cluster 11, which samples IRQ_ENABLE[0] xor IRQ_ENABLE[1] on hclk with
clock and reset from the nearest hclk leaf and hresetn branch
(eco/trial_t1.eco). The stage rerouted 10 nets and changed no cell, the
netlist is equal to the RTL changed the same way (eco/trial_t1.patch),
and the base layers match those of release 1.1. Setup and hold slack
stayed within 1 ps of C19's, the core clocks were unchanged, and the new
register arrives 0.127 ns after the mean of the hclk port registers. The
trial misses the 0.75 ns slew limit on its three lengthened data nets,
each driven by a drive-1 register about 200 um from the cluster, which
a released change must avoid by taking stronger drivers or buffering
with the cluster's buf_4. LVS and DRC of the trial pass (run S20), and
runs/t1-trial-metal-change.rst holds the figures. The ECO stage's check,
added for release 1.2, stops the trial before it writes a layout (run K1:
1.45 to 1.58 ns of slew at ss), and ``make eco-trial`` requires that
stop. On release 1.3 the trial is retargeted to layout G11
(eco/trial_t1_1_3.eco, without the revision line, since 1.3 reads 0x02
already): the check stops it at ss on the two lengthened IRQ_ENABLE nets
(0.822 and 0.804 ns of slew against 0.75 ns), by a far smaller margin
than on C19, because cluster 11 lies about 280 um from those registers in
G11 against 200 um.

9.5 Release 1.2 change
----------------------

Release 1.2 adds STATUS[6] SWITCH_DONE, set when a clock switch ends and
cleared by a write of 1 to STATUS bit 6 or by hresetn, and IRQ_ENABLE[3],
which enables it onto ahb_irq (interface specification, sections 2.5, 3.2
and 3.5). ID reads 0x554D_0102. Software that changes the survey mode may
wait for the interrupt in place of polling STATUS.SWITCHING (section 3.4).
The change is made on layout C19 in metal alone, from the spares and the
revision ties. Its edit list is eco/release_1_2.eco, and the RTL changed
the same way is rtl/ (eco/release_1_2.patch holds the difference from the
1.1 RTL). The design specification, section 14.6, gives where each new
term joins the existing logic and why.

The change was proven metal-only as listed below.

===========================================  ==============================================  ==========
Proof                                        Result                                          Run
===========================================  ==============================================  ==========
ECO stage, cells against the base            375,780 compared, none added, removed, moved,   M1
                                             resized or turned; 104 nets routed again
base layers against the 1.1 GDS              BASE LAYERS MATCH, 29 layer and datatype pairs  S23
                                             below mcon
frozen check against the 1.1 DEF             ports, placement, base layers, pins, pin order  S23
                                             and outline unchanged
changed netlist against the 1.2 RTL          EQUIVALENT                                      S23
1.1 netlist against the 1.1 RTL              EQUIVALENT                                      S23
===========================================  ==============================================  ==========

The three new registers are scan flops of the spare clusters, clocked
from the nearest hclk leaf, reset from a padded hresetn branch, and
stitched into chain 0, which now holds 1,306 flops (section 4.2). Of them,
spare_9_sdfrtp arrives farthest from the mean of the hclk port registers,
0.097 ns after it at ss. A top that times the block flat, or that takes
an earlier netlist, must take release 1.2's netlist and parasitics from
the hand-off views, which are rebuilt from layout M1.

9.6 Metal changes on release 1.3
--------------------------------

Release 1.3 is a new base, so a metal change on it starts from layout
G11, whose spare clusters, revision ties and reach are those of release
1.1. The spare map above is generated from G11 (none used). An edit list
with no change, eco/reference_1_3.eco, takes one pin off each of 20 nets
of the AHB register file and puts it back; ``make eco-reference`` of
release 1.3 (commit a97d22a) requires
it to pass the check at both corners (0 of 63 lines failing), give back
the base netlist and leave every base layer as it was. Its worst figures
are 0.469 ns of slew at ss and +0.248 ns of hold at ff on IRQ_ENABLE[1].
A change on G11 must also respect the clock gates: a spare register
clocked from an hclk leaf that feeds only clock gates, as the nearest
leaf of cluster 11 does, is clocked a gate delay ahead of the registers
behind those gates.

9.7 Metal changes on release 1.4
--------------------------------

Release 1.4 is a new base again, so a metal change on it starts from
layout H7, with the spare clusters, revision ties and reach of release
1.1; none of its spares is used. The synthesized cell and clock net names
change with each layout, so the lists of the ECO stage are written from
the base by scripts/eco_list.tcl, from templates in eco/ whose
placeholders name registers, clock roots and ports of the RTL. Later
metal changes on this base take revisions from 0x83 upward (interface
specification, section 3.6).

The three lists below ran on H7 at 10.172 ns.

=================================  ============================================  ===============================
List                               Result                                        Rule
=================================  ============================================  ===============================
no change (reference_1_4.eco)      38 nets of the AHB register file rerouted;    ``make eco-reference``
                                   check passes at ss and ff, netlist equal
                                   to the base, every base layer matches
trial T1 (trial_t1_1_4.eco)        stopped: 0.9157 and 0.7865 ns of slew on      ``make eco-trial``
                                   IRQ_ENABLE[0] and [1] at ss (limit 0.75);
                                   sign-off's electrical check on the edited
                                   layout fails on the same pins with the
                                   same figures
trial T2 (trial_t2.eco)            stopped on load: 0.4671 pF on a spare         ``make eco-trial-t2``
                                   xor2_1 at ss (limit 0.0458 pF), 0.4261 pF
                                   at ff (limit 0.1062 pF)
=================================  ============================================  ===============================

Trial T1's verdict must agree with sign-off's figures for the edited
layout, whichever way it falls, since its margin depends on the
placement: on G11 it was stopped by 0.05 to 0.07 ns of slew. Trial T2
loads the xor2_1 of cluster 12 with 41 spare inputs in six clusters,
whose pin capacitance alone passes the cell's limit at every corner, so
it must be stopped on any layout.

9.8 Metal changes on release 1.5
--------------------------------

Release 1.5 is a new base once more, so a metal change on it starts from
layout L3, with the spare clusters, revision ties and reach of release
1.1; none of its spares is used. The lists are written from the base by
scripts/eco_list.tcl from the same templates as on release 1.4. Later
metal changes on this base take revisions from 0xC3 upward (interface
specification, section 3.6).

The three lists below ran on L3 at 10.172 ns.

=================================  ============================================  ===============================
List                               Result                                        Rule
=================================  ============================================  ===============================
no change (reference_1_4.eco)      36 nets of the AHB register file checked,     ``make eco-reference``
                                   34 of them routed again; check passes at
                                   ss and ff, netlist equal to the base, every
                                   base layer matches
trial T1 (trial_t1_1_4.eco)        passes: 0.714 and 0.691 ns of slew on         ``make eco-trial``
                                   IRQ_ENABLE[0] and [1] at ss (limit 0.75);
                                   sign-off's electrical and slack checks on
                                   the edited layout pass as well, and the
                                   56 slacks compared agree
trial T2 (trial_t2.eco)            stopped on load: 0.4544 pF on a spare         ``make eco-trial-t2``
                                   xor2_1 at ss (limit 0.0458 pF), 0.4146 pF
                                   at ff (limit 0.1062 pF)
=================================  ============================================  ===============================

Trial T1 passes on L3 with 0.036 ns of slew in hand, where it was
stopped on H7, since its margin depends on the placement of each base
(design review, G4). Its verdict agrees with sign-off's on the edited
layout, which is what the rule asks whichever way it falls.

10. Open items
==============

The items below are open on layout L3 (release 1.5). Each is carried with
its figure until a later run closes it.

======================================  =============================================  ==============================
Item                                    Figure                                         Source
======================================  =============================================  ==============================
core insertion over the planned 3.3 ns  3.402 ns in mode lf, 3.370 ns in mode hf       clock report, layout L3
timed switch test, both grades          root low time 6.0986 ns at ss (81.92 MHz),     switch tests, layout L3
                                        5.0812 ns (98.304 MHz); west register
                                        6.0053 and 4.9879 ns
gate setup miss in a timed switch run   60 ps at a sequencer gate copy, fast corner,   switch test at 98.304 MHz,
                                        98.304 MHz, cause not traced                   layout L3
leaf delay cells in the tree            310, against 592 in release 1.4                clock tree stage, layout L3
shift models pessimistic                up to 0.083 ns at ss, 0.041 ns at tt           model check, layout L3
abstract obstructs met1 to met4         whole die                                      hand-off views, layout L3
surviving control mutants               two mutants, one equivalent to the design,     sign-off, run S36
                                        one on undefined output data
mutants killed through unknown values   three focusing-stage index mutants fail only   mutant run of release 1.5
                                        through the unknown power-on index
focusing engine listed as retimed       141 registers paired wrongly                   sign-off, run S3
mutant equivalent under AHB-Lite only   core_rdata_on: ahb_hrdata moves outside a      mutant run of release 1.3
                                        read's data phase
spare registers outside the chains      115 registers, untested by scan if used        scan trace, layout M1
switch end right after a bus reset      not flagged by SWITCH_DONE                     interface specification,
                                                                                       section 4
power left in the clock tree            sample input gates at the leaves (2.47 mW      runs/power_table_l3.rst
                                        could stop), trunk and taps not resized
======================================  =============================================  ==============================

The items are explained below.

* The plan asks for 3.3 ns of insertion at most in both modes, for margin
  on the strip outputs; the limit is 3.8 ns. Layout L3 reads 3.402 ns in
  mode lf after three attempts at the cause on layouts L3 to L5 (run
  record of release 1.5, section 3.2): the tap of the latest sink drives
  0.31 pF, and its estimate fell by 0.1 ns once the other taps of its run
  were padded. The strip outputs keep 0.390 ns of slack at 10.172 ns.
* The timed switch tests miss by duty-cycle distortion, not by a runt
  (section 8), by about as much at 98.304 MHz as at 81.92 MHz. The tree
  of L3 distorts the west register's low time by 0.048 ns more than H7's.
* The gate copy's setup miss in the fast-corner switch run at 98.304 MHz
  is on an enable that only the core reset moves out of step with the
  clock (section 8). Static timing of every gate enable passes with
  +0.633 ns at ss and +0.311 ns of hold at ff (``make gate-paths``).
* Gates of few registers are faster than the latest branch and are lifted
  to within 0.25 ns of it by 310 delay cells; behind a moved gate they stop
  with its subtree.
* The shift models are pessimistic on the early and late clock-to-output
  of the AHB read ports (section 2.4). The error is on the safe side, and
  costs the top that much margin in mode shift.
* The abstract gives no detail below met5, so the top can't route over the
  block on met1 to met4 even where the block leaves tracks free.
* The first surviving mutant sets the state term of last_write in
  mf_sequencer to 1. The write slot wraps to 0 on the last history write,
  so it reaches its last value only in the writing state. The second holds
  'fill > 1' in beam_out at 1, which changes beam_data only while
  beam_valid is low, where the interface specification leaves it
  undefined. The mutant runs of the project (``make rtl-mutants``) kill
  32 of the 34 mutants of the release 1.2 logic, 42 of the 58 of the
  enables behind the 1.3 clock gates, 43 of the 48 of the 1.4 timing
  changes and 39 of the 50 of the 1.5 changes, and list the others as
  equivalent with their reasons.
* Three mutants of the focusing stages' index registers fail only through
  the unknown value of the index after power-on, which the four-state
  simulator carries; a two-state simulator that starts at zero would not
  kill them. The locked bench has no directed check of the first and last
  element of each code.
* The RTL check paired 141 registers of the focusing engine wrongly, so the
  engine is listed as retimed, and the equivalence checker proves the
  netlist equal to the RTL.
* The mutant that loads core_rdata in every cycle survives every run.
  ahb_hrdata then moves in cycles where no read ends (idle, wait states,
  writes and errors), which AHB-Lite leaves undefined, so it is listed as
  equivalent.
* A spare register put to use is not scanned unless the change also
  routes a chain through it (section 9.1).
* hresetn clears the copy of SWITCHING from the cycle before, so a switch
  that ends in the first hclk cycle after a bus reset sets nothing. A host
  that resets the bus during a switch must read STATUS.SWITCHING after
  the release.
* The sample input's gates stay at the leaves, since their enables come
  from the staging logic rather than from a register, and the trunk, taps
  and mid buffers keep their sizes. Neither was needed for the goal.

The power goal of release 1.5 is met with 3.74 mW in hand (63.76 mW in
run S36), and the skew of release 1.5 is 0.401 ns against 0.432 ns on H7.
The equivalence checker proves the routed netlist of L3 equal to the RTL
register by register (``make equivalence-routed``, 29 s).

The final sign-off verdict and the releases are given in the README.
