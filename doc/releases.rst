==============================
Umpqua-RLP release history
==============================

1. Releases
===========

Each release of Umpqua-RLP is a routed layout that passed a complete
sign-off run, ``make signoff`` in a fresh clone at the release's commit
with an empty build folder. A new base layout is rebuilt from synthesis. A
metal-only change keeps the base layers of an earlier release and raises
the revision field of ID. The releases are listed below, with the HF
grade as the frequency of ref_hf.

=======  ========  ============  ======  ====  ===========  ====================
Release  Commit    Sign-off run  Layout  Base  ID           HF grade
=======  ========  ============  ======  ====  ===========  ====================
1.0      d15d239   S11           C15     C15   0x554D_0100  81.92 MHz
1.1      9dcbf3d   S18           C19     C19   0x554D_0101  81.92 MHz
1.2      3695fe1   S23           M1      C19   0x554D_0102  81.92 MHz
1.3      a97d22a   S31           G11     G11   0x554D_0102  81.92 MHz
1.4      e70e22c   S34           H7      H7    0x554D_0102  98.304 and 81.92 MHz
1.5      1ad2298   S36           L3      L3    0x554D_0102  98.304 and 81.92 MHz
1.6      7dd651e   S39           N1      N1    0x554D_0102  98.304 and 81.92 MHz
1.7      53f4150   S45           N4      N4    0x554D_0102  98.304 and 81.92 MHz
=======  ========  ============  ======  ====  ===========  ====================

Release 1.0 has no revision field. ID[7:0] reads 0x01 in release 1.1 as
built and 0x02 after the metal change of release 1.2. Releases 1.3, 1.4
and 1.5 change no register, port or function of release 1.2 and keep its
ID. The grade of release 1.4 is a property of the SoC's clocking and part
number, which software already knows. Release 1.6 repairs the swap rule
of release 1.5 on a new base and keeps the ID too, since the locked
testbench reads it, so the ID does not tell 1.6 from 1.5. Release 1.7
repairs three results of release 1.6 on a new base and keeps the ID as
well. Later metal changes take revisions from 0x03 to 0x7F on the 1.3
base, from 0x83 to 0xBF on the 1.4 base, from 0xC3 to 0xDF on the 1.5
base, from 0xE3 to 0xEF on the 1.6 base and from 0xF3 to 0xFF on the 1.7
base, so that bits 7:4 of the revision tell the bases apart (interface
specification, section 3.6).

Power is taken on the sustained HF workload at the typical corner with
3 mW for each SRAM, so it is an estimate. Slacks are the worst over every
mode and corner of the sign-off run. Insertion, skew and the spread of the
port registers come from the clock report on the extracted layout at the
slow corner. A final.def is named by the first eight digits of its
sha256, and every closing run rebuilt the layout of its release with the
same digest. From release 1.2 on, the closing run was made in a clone
outside the project's folder, where the lock check is not applicable,
and ``signoff lock`` passed in the working tree at the release commit.

2. Release 1.0
==============

Release 1.0 is commit d15d239, signed off by run S11 on layout C15
(final.def 133e5787). It is the first signed-off layout of the block and
holds the function of the design specification at the 81.92 MHz HF grade
(ref_hf at 12.207 ns). The RTL was frozen at commit df14c78 after the
first complete sign-off run, S3. Runs C6 to C15 then closed its misses:
the core insertion, the port skew of mode shift, the slew of the port 1
tie nets and the constraint rows of the AHB budgets. S11 ended SIGNOFF
PASS with 30 checks passed and every own check passed, after 72 minutes.
Run S12 at commit e7db40f, which changed only the verdict test of ``make
signoff``, passed ``signoff run --release`` on the same layout.

The main figures of run S11 are listed below.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
power                                   94.22 mW, of which 34.74 mW for the SRAMs
setup and hold slack                    +0.937 ns and +0.128 ns
core insertion hf / lf                  3.599 / 3.619 ns
core skew, port registers from mean     0.482 ns, 0.111 ns
static IR drop per rail                 0.037% (0.662 mV)
cells, synthesized and placed           34,424 and 44,785
utilization, routed, with taps          47.30%
clock gates                             13 of the RTL, with 976 registers
======================================  ==========================================

Release 1.0 is rebuilt by ``git checkout d15d239`` in a fresh clone and
``make signoff``. ``make final`` and ``make handoff`` build the layout
and its views alone.

2.1 Size of the first synthesis
-------------------------------

The first synthesis of the full RTL (commit 96034fa) gave 399,745 um2
of standard cells. With the 2,279,368 um2 of the macros, the 45% starting
utilization gave a core of 6.09 mm2, which the floorplan set to 5,519.54 x
1,104.32 um (aspect 5.0) inside a die of 5,545.30 x 1,131.52 um.
Utilization with taps was 44.98% at the floorplan and 46.87% after
placement with repair buffers (run P10). This core joined the sign-off
limits at the RTL freeze and is the core of every later release.

The plan built LANES = 4 unless the first cell count showed that LANES = 2
came nearer the planned 40,000 cells. The first synthesis at LANES = 4
(commit 96034fa) gave 34,433 cells, of which 10,417 were flip-flops and 8
buffers. The four lanes took 1,895 to 2,097 cells each (7,864 together),
fewer than estimated, and the focusing recursion more. After placement,
with repair buffers and scan flops, the block held 42,619 cells besides
taps (run P10). LANES = 2 would have removed about 3,900 cells and landed
near 30,500, so LANES = 4 came nearer the planned size and was built.

2.2 Clock tree and strip timing of layout C15
---------------------------------------------

The latest core sink of the closing layout of release 1.0 (run C15) was
a register of lane 0, reached through the stages below. The figures are
from the routed layout's extracted parasitics at the slow corner with the
late derate.

==============================================  ==================  ==========
Part                                            Cells               Delay (ns)
==============================================  ==================  ==========
reference port net and buffer                   clkbuf_8            0.32
glitch-free mux and core test mux               four nand2_4        0.52
trunk stages 1 and 2                            two clkinv_16       0.58
trunk stage 3 to the eighth point               clkinv_16           0.57
gate tap beside the eighth point                clkinv_16           0.21
lane clock gate                                 sdlclkp_4           0.56
local tree                                      two clock buffers   0.84
total                                                               3.60
==============================================  ==================  ==========

The insertion of 3.599 ns in mode hf and 3.619 ns in mode lf left 0.18 ns
under the 3.8 ns limit, more than the 0.1 ns kept for a later ECO. The
fast-corner insertion of 1.37 to 1.38 ns set the hold repair at the
inputs.

1 and 11.2. On the routed layout of run C15 (extracted, slow corner,
ref_hf at 12.207 ns) every SRAM capture flop lay within 24 um of its macro
pin. The history reads kept 3.79 to 4.41 ns of slack in HF and 4.21 to
4.83 ns in LF, and the tap bank read 4.51 ns in HF. These figures rest on
the typical-only SRAM view with its 10% derate and are estimates.

The plan had placed the tap word's side registers near the inner lanes,
with every hop at most 1.5 mm. Placement kept them beside the tap banks
instead, so the hops to the outer lanes were longer, and the budget was
restated from the paths of C15 as a hop of up to 2.5 mm and at most
4.3 ns. A repeated hop of 2.2 mm took 3.2 to 3.8 ns at the slow corner.
The hops of C15 are listed below (slack at 12.207 ns).

=============================  =========  ==========  =============
Hop                            Span (um)  Delay (ns)  Slack HF (ns)
=============================  =========  ==========  =============
side register to lane 0        2,259      3.83        6.85
side register to lane 1        1,322      --          8.34
side register to lane 2        1,282      --          8.46
side register to lane 3        2,145      3.23        7.30
=============================  =========  ==========  =============

2.3 Hand-off views and switch test of layout C15
------------------------------------------------

The hand-off models of layout C15 were pessimistic by up to 0.123 ns in
mode shift, on the AHB control inputs and ahb_hreadyout, which run S3
traced to the model writer. On the views of run S3 the model check failed,
as it must, with 622 problems when the hf model of the fast corner was
compared with the block at the slow corner.

The abstract of C15 carried diffusion area on the 79 outputs and on
beam_ready, which had a diode. The abstract of layout L3 (release 1.5)
carries diffusion area on the 79 outputs alone.

The sdc check of run S4 passed the AHB and hresetn budgets counted from
the hclk pin, and the slack check of run S9 met every port budget in every
mode and corner.

The timed switch tests of C15 (seed 1, 81.92 MHz) are listed below. Each
pair is the shortest high time, then the shortest low time, in ns.

=====================  ===============  ===============  ===============  =======
Run                    Root             West register    East register    Verdict
=====================  ===============  ===============  ===============  =======
SDF, slow corner       6.1048, 6.1024   6.2502, 5.9570   6.1680, 6.0392   miss
SDF, fast corner       6.1047, 6.1023   6.1617, 6.0453   6.1290, 6.0780   miss
=====================  ===============  ===============  ===============  =======

With the interlock of the mux cut, the unit-delay test of run S3 failed as
it must, with a runt of 0.1282 ns at the root.

3. Release 1.1
==============

Release 1.1 is commit 9dcbf3d, signed off by run S18 on layout C19
(final.def 9c8bdf09). It is a new base layout that keeps the outline of
release 1.0 and adds what a later metal-only change needs. These are 59
fixed spare clusters (944 spare cells and 59 ties, 1.7% of the
standard-cell area, every cell within 300 um of a cluster), the revision
field ID[7:0] on one tie cell per bit, the metal-only ECO stage, the
base-layer compare and the trial change T1. The RTL changed only for the
revision field. Runs C16 to C19 closed the layout again. Each SRAM clock
gate is held in front of its clk0 pin during placement, the routed repair
times the functional and shift modes at both corners together, and a
clock leaf over 0.22 ns of slew at the slow corner is split in two. S18
ended SIGNOFF PASS with 30 checks passed and every own check passed,
after 76 minutes.

The main figures of run S18 are listed below.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
power                                   94.40 mW
setup and hold slack                    +0.181 ns and +0.120 ns
core insertion hf / lf                  3.520 / 3.536 ns
core skew, port registers from mean     0.469 ns, 0.043 ns
static IR drop per rail                 0.037% (0.662 mV)
cells, synthesized and placed           34,568 and 44,997
utilization, routed, with taps          47.35%
clock gates                             13 of the RTL, with 976 registers
spare cells used                        none of 1,003
longest scan chain                      1,303 flops
======================================  ==========================================

Release 1.1 is rebuilt by ``git checkout 9dcbf3d`` in a fresh clone and
``make signoff``.

3.1 Spare area
--------------

The 59 spare clusters of release 1.1 (944 spare cells and 59 ties,
9,228 um2) were 1.7% of the 540,600 um2 of standard cells of release 1.0,
taps, fill and decap aside.

3.2 Hand-off views, scan and switch test of layout C19
------------------------------------------------------

The hand-off models of C19 were pessimistic by up to 0.035 ns in mode
shift.

The balance of the scan roots of C19, as the shift stage measured it at ss
in mode shift with estimated wires, is listed below.

=============  ===========  ==========  ===========
Root           Before (ns)  After (ns)  Delay cells
=============  ===========  ==========  ===========
core           7.523        11.661      5
hclk           11.560       11.560      0
ref_hf branch  5.429        11.708      8
ref_lf branch  5.423        11.692      8
=============  ===========  ==========  ===========

The shift stage then added 111 cells for shift hold and 25 on the test
nets. After routing, the repair of the routed layout, which times the
functional and shift modes together, found a worst hold slack of
-0.115 ns on the extracted layout and repaired it without taking
functional setup slack. In the shift models of C19 scan_clk reached every
register between 10.718 and 11.167 ns at ss.

Each of the 96 port 1 pins of C19 had a tie cell of its own within 160 um
(floorplan check), and the tie nets met the slew limit at every corner
(electrical check, run S18).

On C19 the switch test measured the west register
u_cdc.u_bus_reset_sync.second (x = 34.73 um, seven tree stages below the
root) and the east register g_history[3].u_history.rdata[23]
(x = 5,017.45 um, six stages). The SDF runs were annotated from the
extracted layout on all 44,743 cells. The results (seed 1, 81.92 MHz) are
listed below in ns.

=====================  ===============  ===============  ===============  ==================
Run                    Root             West register    East register    Verdict
=====================  ===============  ===============  ===============  ==================
unit delays            6.1035, 6.1035   6.1035, 6.1035   6.1035, 6.1035   pass (own checks,
                                                                          S18)
SDF, slow corner       6.1064, 6.1006   6.2187, 5.9883   6.1691, 6.0379   miss
SDF, fast corner       6.1064, 6.1006   6.1413, 6.0657   6.1303, 6.0767   miss
=====================  ===============  ===============  ===============  ==================

On C19 a falling edge took 2.9 to 4.4 ps longer than a rising edge from
the reference pin to the core root at the slow corner (0.9 to 2.9 ps at
the fast corner), so every low time at the root was that much shorter than
at the pin. The tree added up to 0.117 ns of distortion at the west
register and 0.067 ns at the east one at the slow corner (0.038 and
0.027 ns at the fast corner). No pulse during a switch was shorter than
the shortest steady pulse. The only timing-check violations of the SDF
runs were on the first stages of synchronizers (six at the slow corner,
three at the fast corner), which sample asynchronous data.

4. Release 1.2
==============

Release 1.2 is commit 3695fe1, signed off by run S23 on layout M1
(final.def 76dfaefc). It is a metal-only change on layout C19, which
stays its base. It adds STATUS.SWITCH_DONE (STATUS[6]) and IRQ_ENABLE[3]
and sets the revision to 0x02, through the edit list
eco/release_1_2.eco. The change uses 66 spares in clusters 3, 5, 6, 7, 9
and 16 and the revision ties, reroutes 104 nets and changes no cell. Its
three registers are stitched into scan chain 0, which grows from 1,303 to
1,306 flops. The base layers of M1 match those of C19, and the netlist
is proven equal to the 1.2 RTL. S23 ended SIGNOFF PASS with 30 checks
passed and every own check passed, after 76 minutes. Runs S24 and S25 at
commit 17e7e9e, which added documents only, repeated it on another
machine and with the release bars, with the same figures.

The main figures of run S23 are listed below. The clock figures are
those of C19, which the change leaves as they were.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
power                                   94.42 mW (SRAMs 34.74, clock network
                                        19.01, registers 34.43, combinational
                                        6.24 mW)
setup and hold slack                    +0.139 ns and +0.120 ns
core insertion hf / lf                  3.520 / 3.536 ns
core skew, port registers from mean     0.469 ns, 0.043 ns
static IR drop per rail                 0.037% (0.662 mV)
cells, synthesized and placed           34,636 and 44,997
utilization, routed, with taps          47.35%
clock gates                             13 of the RTL, with 976 registers
spare cells used                        66 of 1,003, 937 left
longest scan chain                      1,306 flops
======================================  ==========================================

Release 1.2 is rebuilt by ``git checkout 3695fe1`` in a fresh clone and
``make signoff``, which rebuilds C19 from the 1.1 RTL (final.def
9c8bdf09) and applies the edit list to it.

4.1 Registers, terms and delay lines of the metal change
--------------------------------------------------------

The run record of release 1.2 gives the runs, the drafts D1 and D2 and
the figures that set the check, and the details below complete it.

The change needs three registers, which are the sdfrtp of three clusters,
because each cluster holds one register with a reset. The table below
lists them.

==================  ===============  ==================  ==========  =============================
Register            Spare            hclk leaf           hresetn     Scan chain 0, after
==================  ===============  ==================  ==========  =============================
SWITCHING delayed   spare_9_sdfrtp   clknet_leaf_18      net8426     u_cdc.bus_addr_q[7]
SWITCH_DONE         spare_5_sdfrtp   clknet_leaf_8       net11453    u_cdc.bus_wdata_q[6]
IRQ_ENABLE[3]       spare_7_sdfrtp   clknet_leaf_13      net8426     u_cdc.bus_wdata_q[1]
==================  ===============  ==================  ==========  =============================

Each register takes its clock from the nearest hclk leaf and its reset
from a branch of hresetn after the removal padding of the AHB registers
(net8426 and net11453 feed the AHB state and word registers). The branch
that feeds the live select's reset synchronizer was avoided, because its
recovery path has the least slack of any hresetn path.

The read paths of the AHB outputs held the least setup slack of release
1.1, and the worst of them read STATUS.SWITCHING into ahb_hrdata[1] from
the synchronized mux enables, which cross the strip from the clock root
at x 2,646 um to the read logic near x 440 um. The switching net, an
o31a_4 at x 666 um, lies on that path. The change therefore rebuilds
SWITCHING in cluster 16, where the two enables and the live select pass
on repeaters with drive to spare, and sends it to the register in
cluster 9 on a spare buf_4. The read terms join the read paths of bits 3
and 6, which have about a nanosecond more slack, at the gates that take
the ID term of the same bit, _18453_ for bit 3 and _18479_ for bit 6. The
revision ties of those bits move into the new and-or terms, so that the
revision field keeps every bit. The interrupt term joins the interrupt
register's input at _35452_, where the path has over 16 ns.

The bus write data reach the new registers from the pins with a minimum
input delay of 0 ns, while the registers are clocked about 1.2 ns after
the pin at the fast corner, so each write data bit needs that much delay.
The spare mix has no delay cell, so spare gates serve as delay lines,
with the idle inputs of each gate tied so that it passes its input. The
HWDATA[3] line has 18 stages in clusters 3, 9 and 7, and the HWDATA[6]
line 18 stages in clusters 6 and 5.

Every long net that the change creates is driven by a spare buffer or
inverter, and most inputs come from nets with drive to spare. The
exceptions, which the check holds within the slew limit, are of two
kinds. Four inputs have no strong tap. HWDATA[3] has none inside the
block but its input buffer, a dlygate4sd1_1 (net1013), and word bit 1
(net10139, inv_1), the IRQ_ENABLE write enable (_14790_, inv_1) and the
sticky-2 interrupt term (_00883_, nand2_1) exist only on weak drivers.
Cluster 7, the nearest to the AHB logic, is 228 um away, so a spare
buffer cannot shorten these nets. The scan paths out of spare_7_sdfrtp
and spare_9_sdfrtp, about 220 um each, leave from the registers
themselves (0.626 and 0.586 ns of slew at ss). Cluster 7 has no gate
left for a buffer, and cluster 9 has two free inverters that a later
change could put in front of its scan path.

The ECO check's figures on the nets that the change loads or rewires are
listed below (runs M0 and M1, slow corner, mode hf, stage extraction).

=======================  ==========================  ===========  ===========  ==============
Net                      Driver and role             Slew (M1)    Setup (M0)   Setup (M1)
=======================  ==========================  ===========  ===========  ==============
net7309                  inv_8, enable into          0.383 ns     +0.156 ns    +0.109 ns
                         SWITCHING, worst read path
net7318                  inv_8, enable into          0.368 ns     +0.420 ns    +0.335 ns
                         SWITCHING
net1159                  inv_8, ID select            0.394 ns     +1.228 ns    +1.093 ns
net1137                  inv_6, state LOCAL          0.365 ns     +1.109 ns    +0.826 ns
net1074                  clkbuf_4, word bit 0        0.606 ns     +1.169 ns    +0.998 ns
net10139                 inv_1, word bit 1           0.595 ns     --           +0.498 ns
eco_read3                buf_4, bit 3 term           0.190 ns     --           +0.498 ns
eco_read6                buf_2, bit 6 term           0.431 ns     --           +0.526 ns
net1013                  dlygate4sd1_1, HWDATA[3]    0.575 ns     +5.224 ns    +3.942 ns
_14790_                  inv_1, IRQ_ENABLE write     0.528 ns     --           +14.328 ns
u_ahb_regs.              spare_7_sdfrtp, scan path   0.626 ns     --           +2.070 ns
irq_enable[3]
=======================  ==========================  ===========  ===========  ==============

Setup slack on net10139 in M0 is that of its old loads alone, which lie
off the read paths. The worst slew of the change is 0.656 ns, on the
buf_4 net that carries SWITCHING from cluster 16 to cluster 9. The run
record of release 1.2 lists the spares that the change uses.

4.2 Hand-off views, scan, SRAM paths and switch test of layout M1
-----------------------------------------------------------------

``make handoff`` of release 1.2 built release 1.2 first (build/release)
and took its views from there. The whole set of layout M1 took about two
minutes on four threads beside other runs. The netlist view held 45,006
instances, the nine macros included, taps, fill and decap left out, and
the netlist with supply pins all 375,780 instances.

The shift models of M1 were pessimistic by up to 0.022 ns.

The hclk insertion in the models of release 1.2 reached 3.113 ns at ss.

The chains of M1, as traced from the layout by scripts/scan_trace.tcl
(``make scan-trace``), are listed below. The metal change stitched its
three registers into chain 0, and the other spare registers, 115 of them,
were in no chain.

=====  =====  =================================  ======================
Chain  Flops  Lockup latch                       Domains
=====  =====  =================================  ======================
0      1306   scan_lockup_0_0, hclk to core      hclk, core
1      1302   scan_lockup_1_0, hclk to core      hclk, core
2      1302   none                               core
3      1302   none                               core
4      1302   none                               core
5      1301   scan_lockup_5_0, hclk to core      ref_hf, hclk, core
6      1301   scan_lockup_6_0, hclk to core      ref_lf, hclk, core
7      1302   none                               core
=====  =====  =================================  ======================

The chains held all 10,420 scan flops in use. Chains 5 and 6 started with
the synchronizer of the glitch-free mux on one reference branch each,
whose second stage captures on the falling edge, then passed through one
bit of the hclk synchronizer that returns the mux state to the bus side
(u_clock_root.u_enable_sync) into the core. Each of the four lockup
latches sat where a chain passed from the hclk domain to the core. A full
load took 1,306 shift cycles, 52.2 us at 25 MHz. scan_en had 10,430 loads
at the scan stage. The unused spare registers took their scan enable from
their tie, and the three that release 1.2 uses from the nearest branch of
the tree.

The shift slacks of M1, from the slack check of run S23 with extracted
parasitics, are listed below. They were those of release 1.1 (run S18)
within 1 ps.

======  ==========  =========
Corner  Setup (ns)  Hold (ns)
======  ==========  =========
ss      +16.956     +0.350
tt      +18.280     +0.205
ff      +18.922     +0.120
======  ==========  =========

On M1 the project's own power report read 95.22 mW against sign-off's
94.42 mW, a difference of 0.8% that came from the layout's own extraction
against sign-off's. While idle, M1 spent 49.4 mW of clock power.

The read and tap-word paths of M1, at the slow corner with extracted
parasitics, from the SRAM path report of run S23's own checks, are listed
below. They were those of run C19, which the metal change does not touch.
The rows through a macro rest on the typical-only views and are estimates.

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
The stage to lane 1 spanned 0.76 mm.

The switch tests of M1 (seed 1, 81.92 MHz) are listed below in ns.

=====================  ===============  ===============  ===============  ==================
Run                    Root             West register    East register    Verdict
=====================  ===============  ===============  ===============  ==================
unit delays            6.1035, 6.1035   6.1035, 6.1035   6.1035, 6.1035   pass (own checks,
                                                                          S23)
SDF, slow corner       6.1065, 6.1007   6.2189, 5.9883   6.1692, 6.0380   miss
SDF, fast corner       6.1064, 6.1006   6.1413, 6.0657   6.1303, 6.0767   miss
=====================  ===============  ===============  ===============  ==================

The bench of release 1.2 added the check of STATUS.SWITCH_DONE after every
switch.

The RTL of release 1.2 is rtl/ as changed by eco/release_1_2.patch, which
holds the difference from the 1.1 RTL. Software that changes the survey
mode may wait for the SWITCH_DONE interrupt in place of polling
STATUS.SWITCHING. Sign-off ran on the changed layout with ``-D
layout=FOLDER``, where its frozen check compared the ports, placement,
base layers, pins, pin order and outline with the 1.1 DEF. A top that
times release 1.2 flat, or that took an earlier netlist, must take the
netlist and parasitics of M1 from the hand-off views of release 1.2.

5. Release 1.3
==============

Release 1.3 is commit a97d22a, signed off by run S31 on layout G11
(final.def 95a195d2). It is a new base layout of the release 1.2 function
that recovers power by clock gating. The ports, outline, macro places and
pin edges are those of release 1.2. The placement is new, so 162 of the
187 pins stand elsewhere along their edges (by up to 412 um), one spare
cluster stands elsewhere, which renumbers four clusters, and the revision
ties are placed again (final.def of C19 and G11 compared).
Synthesis turns every load enable of eight bits or more into a clock
gate, 581 gates over 8,496 registers, and the tree stage copies each gate
into compact groups of at most 16 registers within 80 um. The test-mode
bypass of the reset synchronizers moved from the RTL to the scan stage,
because synthesis gates no clock behind a register whose asynchronous
clear an input reaches through logic. The ECO check now times each mode
and corner in an OpenROAD session of its own, on an extraction made as
sign-off makes it. Power fell from 94.4 mW to 67.6 mW against the goal
of 85 mW. S31 ended SIGNOFF PASS with 29 checks passed and every own
check passed, after 87 minutes.

The main figures of run S31 are listed below.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
power                                   67.57 mW (SRAMs 34.74, clock network
                                        18.55, registers 8.70, combinational
                                        5.57 mW)
setup and hold slack                    +0.495 ns and +0.122 ns
core insertion hf / lf                  3.533 / 3.564 ns
core skew, port registers from mean     0.593 ns, 0.112 ns
static IR drop per rail                 0.037% (0.66 mV)
cells, synthesized and placed           26,157 and 38,348
utilization, routed, with taps          46.65%
clock gates                             13 of the RTL and 581 inferred, 1,447
                                        placed, with 9,472 registers
clock gate enables, setup and hold      +2.507 ns and +0.308 ns
spare cells used                        none of 1,003
longest scan chain                      1,305 flops
======================================  ==========================================

Release 1.3 is rebuilt by ``git checkout a97d22a`` in a fresh clone and
``make signoff``.

5.1 Hand-off views, power and switch test of layout G11
-------------------------------------------------------

The shift models of G11 were pessimistic by up to 0.051 ns.

The project's own power report on M1 and G11 at 12.207 ns is listed below
by category and workload (mW). The SRAMs are counted at 3 mW each, so the
figures are estimates.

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
and gates that serve the unit, and regs the clock pins of its registers.
The shared tree is the trunk, its taps and their delay cells. The idle
figure of G11 is mostly the assumed 27 mW of the SRAMs.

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

On G11 the east register of the switch test was
g_history[3].u_history.read_pending. The timed runs were made in the
working tree of commit 4ea6a5d (``make switch-test-timed``). The results
(seed 1, 81.92 MHz) are listed below in ns.

=====================  ===============  ===============  ===============  ==================
Run                    Root             West register    East register    Verdict
=====================  ===============  ===============  ===============  ==================
unit delays            6.1035, 6.1035   6.1035, 6.1035   6.1035, 6.1035   pass (own checks,
                                                                          S31)
SDF, slow corner       6.1113, 6.0957   6.2057, 6.0013   6.1203, 6.0867   miss
SDF, fast corner       6.1082, 6.0988   6.1289, 6.0781   6.1058, 6.1012   miss
=====================  ===============  ===============  ===============  ==================

On G11 the root's low time was 7.8 ps short of the pin's at the slow
corner, and the tree took up to 0.102 ns more at the west register.

The no-change list of release 1.3, eco/reference_1_3.eco, read its worst
figures on IRQ_ENABLE[1], 0.469 ns of slew at ss and +0.248 ns of hold at
ff (``make eco-reference`` at commit a97d22a). A change on G11 must respect
the clock gates. A spare register clocked from an hclk leaf that feeds
only clock gates, as the nearest leaf of cluster 11 does, is clocked a
gate delay ahead of the registers behind those gates.

6. Release 1.4
==============

Release 1.4 is commit e70e22c, signed off by run S34 on layout H7
(final.def d6a1a791). It is a new base layout of the release 1.3 function
for the 98.304 MHz HF grade (ref_hf at 10.172 ns), and it also runs at
the 81.92 MHz grade. The outline, die area, pin edges, macro rows and
spare clusters are those of release 1.3. The pins stand elsewhere along
their edges (162 of 187, by up to 434 um), and the revision ties are
placed again (final.def of G11 and H7 compared).

Layout G11 missed 10.172 ns by 1.540 ns on 355 endpoints (run S32), and
each change was made at a class of those endpoints. The update-point
selects of the focusing recursion are registered a cycle ahead, one copy
per field group, the accumulate clear has one register per accumulator,
and the beam FIFO count takes beam_ready as a late select. The cycle
behaviour is that of release 1.3, and the mutant list of these changes
kills 43 of 48 and lists the other 5 as equivalent. Synthesis aims at 90%
of the period. The clock tree copies every core gate, the lanes' own
included, into groups of at most 12 registers in place of leaf buffers,
splits taps above 120 sinks so that every local tree is two levels deep,
and drives the outer segments from a stage-2 inverter of their own. The
routed repair sizes setup on the extracted wires before its hold repair.
The HF period is set in the constraints and the design description, and
the crossing bounds were derived again for it. S34 ended SIGNOFF PASS
with 29 checks passed and every own check passed, after 73 minutes.

The main figures of run S34 are listed below, with the project's own
runs on H7 at 12.207 ns named where they are used.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
power at 10.172 ns                      74.67 mW (SRAMs 35.96, clock network
                                        21.73, registers 10.24, combinational
                                        6.74 mW)
power at 12.207 ns                      67.98 mW (own report, run W2)
setup and hold slack at 10.172 ns       +0.171 ns and +0.113 ns
setup and hold slack at 12.207 ns       +1.114 ns and +0.128 ns (own timing,
                                        run R1)
core insertion hf / lf                  3.299 / 3.323 ns
core skew, port registers from mean     0.432 ns, 0.079 ns
static IR drop per rail                 0.041% (0.73 mV)
cells, synthesized and placed           28,008 and 39,844
utilization, routed, with taps          46.72%
clock gates                             13 of the RTL and 578 inferred, 1,774
                                        placed, with 9,446 registers
clock gate enables, setup and hold      +2.101 ns and +0.319 ns
spare cells used                        none of 1,003
longest scan chain                      1,306 flops
======================================  ==========================================

Release 1.4 is rebuilt by ``git checkout e70e22c`` in a fresh clone and
``make signoff``, which builds the release layout in build/flow.
``make own-checks`` and ``make handoff`` work on that layout. The commits
that followed e70e22c in release 1.4 add documents, run records, the
violator tables and the direct proof of the routed netlist against the
RTL (``make equivalence-routed``), and change no input of the layout.

Some code of release 1.4 is repeated, so that the signed-off flow's
inputs stay as they ran. The tree stage removes a delay cell in the same
way as it removes a local tree. The idle bench of the power report
instantiates the block as the locked testbench does, and the unit bench
of the beam FIFO instantiates beam_out as the beamformer does, with the
settings block and verdict task of the locked benches. Three simulation
scripts read the design description alike, and the scan trace repeats
the domain-root procedure of the scan stitch.

6.1 Insertion, hand-off views and switch test of layout H7
----------------------------------------------------------

The latest core sink of release 1.4 (layout H7) was a register of lane
1 behind a leaf delay cell, reached through the stages below. The figures
are from the routed layout's extracted parasitics at the slow corner with
the late derate, in mode hf.

==============================================  ==================  ==========
Part                                            Cells               Delay (ns)
==============================================  ==================  ==========
reference port net and buffer                   clkbuf_8            0.32
glitch-free mux and core test mux               four nand2_4        0.51
trunk stages 1 and 2                            two clkinv_16       0.66
inner tap, with the run's wire                  clkbuf_16           0.73
mid buffer                                      clkbuf_16           0.43
leaf delay cell                                 clkbuf_1            0.23
lane clock gate copy                            sdlclkp_4           0.43
total                                                               3.30
==============================================  ==================  ==========

At the fast corner the insertion of H7 was 1.26 to 1.27 ns. A gate copy
of 12 registers or fewer took 0.3 to 0.47 ns at the slow corner, about as
long as a leaf buffer. The beam output registers of H7 launched 2.96 to
3.06 ns after the reference edge.

The model check of the views of H7 is listed below.

=========================  =====  =============================================
Models                     Arcs   Layout H7
=========================  =====  =============================================
hf and lf, ss_100C_1v60    622    pass, 1 arc pessimistic by 0.011 ns
hf and lf, tt and ff       622    pass, every arc within 10 ps
shift, ss_100C_1v60        676    pass, 31 arcs pessimistic by up to 0.073 ns
shift, tt_025C_1v80        676    pass, 17 arcs pessimistic by up to 0.044 ns
shift, ff_n40C_1v95        676    pass, 14 arcs pessimistic by up to 0.012 ns
=========================  =====  =============================================

The hclk insertion in the models of release 1.4 reached 2.032 ns at ss.

On H7 the sample input kept +0.169 ns of setup slack from pin to register
(s_axis_tvalid) at 10.172 ns.

Release 1.4 added the switch runs with ref_hf at 10.172 ns against its own
half period of 5.086 ns, on a copy of the locked bench that differs from
it in those two values only (``make switch-test-timed-98``). On H7 the
east register was g_history[3].u_history.read_pending (x = 3,995.79 um,
six tree stages). The results (seed 1) are listed below in ns.

===========================  ===============  ===============  ===============  ==================
Run                          Root             West register    East register    Verdict
===========================  ===============  ===============  ===============  ==================
81.92 MHz, unit delays       6.1035, 6.1035   6.1035, 6.1035   6.1035, 6.1035   pass (own checks,
                                                                                S34)
81.92 MHz, SDF, slow         6.1093, 6.0977   6.1539, 6.0531   6.0858, 6.1212   miss
81.92 MHz, SDF, fast         6.1071, 6.0999   6.1144, 6.0926   6.0942, 6.1128   miss
98.304 MHz, unit delays      5.0861, 5.0861   5.0861, 5.0861   5.0861, 5.0861   pass (own checks,
                                                                                S34)
98.304 MHz, SDF, slow        5.0919, 5.0803   5.1365, 5.0357   5.0684, 5.1038   miss
98.304 MHz, SDF, fast        5.0897, 5.0825   5.0970, 5.0752   5.0768, 5.0954   miss
===========================  ===============  ===============  ===============  ==================

On H7 the distortion was the same in absolute terms at both periods. The
root's low time was 5.8 ps short of the pin's at the slow corner and the
west register's 0.050 ns, so each point missed by about as much at
98.304 MHz as at 81.92 MHz. The timing-check violations of the H7 runs
were all on the first stages of synchronizers (nine at the slow corner and
two at the fast corner at 81.92 MHz).

7. Release 1.5
==============

Release 1.5 is commit 1ad2298, signed off by run S36 on layout L3
(final.def b1a7f2b6). It is a new base layout of the release 1.4 function
that brings the power on the sustained HF workload at 10.172 ns from
74.67 mW to 63.76 mW, within the 67.5 mW budget of the release 1.3 part.
The function, register map, ID, grades, outline, die area, pin edges and
macro rows are those of release 1.4. The placement is new, so 159 of the
187 pins stand elsewhere along their edges (by up to 189.5 um, beam_data
most), one spare cluster stands elsewhere, which renumbers clusters 27 to
29, and the revision ties are placed again (final.def of H7 and L3
compared). A top built on the abstract of release 1.4 must take that of
L3.

The power table of release 1.4 by unit and clock-tree level set the
order of the levers. The focusing engine's stage registers load only on
their valid bits, and the ring's turn enable is registered a cycle ahead,
with an assertion that it equals the turn. The tree stage merges the
gates of the ring, the focusing stages and the delay writer's hold
registers by enable and moves them up the tree, where each drives leaf
buffers of its own: 121 gates stand in the place of 368, and the leaf
delay cells fell from 592 to 310. The locked bench passes unchanged, the
mutant list of the changes kills 39 of 50 and lists 11 as equivalent, and
the routed netlist is proven equal to the RTL. S36 ended SIGNOFF PASS with 29 checks passed and every own check
passed, after 73 minutes.

The main figures of run S36 are listed below, with the project's own
runs on L3 named where they are used.

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
power at 10.172 ns                      63.76 mW (own report 64.15 mW, run W4)
power at 12.207 ns                      58.76 mW (own report, run W7)
power LF and idle                       54.00 and 39.50 mW (own, runs W5, W6),
                                        against 62.98 and 50.74 mW on H7
setup and hold slack at 10.172 ns       +0.133 ns and +0.104 ns
setup and hold slack at 12.207 ns       +0.939 ns and +0.130 ns (own timing,
                                        run R3)
core insertion hf / lf                  3.370 / 3.402 ns
core skew, port registers from mean     0.401 ns, 0.111 ns
static IR drop per rail                 0.043% (0.77 mV)
cells, synthesized and placed           27,966 and 38,572
utilization, routed, with taps          46.48%
clock gates                             121 moved and 533 leaf copies
clock gate enables, setup and hold      +0.633 ns and +0.311 ns (918 gates)
======================================  ==========================================

Release 1.5 is rebuilt by ``git checkout 1ad2298`` in a fresh clone and
``make signoff``, which builds the release layout in build/flow.
``make own-checks`` and ``make handoff`` work on that layout. The commits
that followed 1ad2298 change no input of the layout, and ``make flow
release`` in a fresh clone at ce588ec rebuilt L3 with the same final.def
and netlist. They add the documents of the hand-off, run V1, which traced
the timing-check violations of the timed switch tests to the core reset
assertion and to power-on (run record of V1), the trace module and its
make target, a smaller layout picture, and the spare map written again
from L3. The power table generator lost its readings of the 1.5 plan,
which the run record of 1.5 gives, and the tables of H7 and L3 were
written again from the same inputs, different only in that section.

Later commits add the reset assertion checks of release 1.5: the listing
of every path from a cleared register into kept state, the RTL reset
test, the timed reset runs on L3 and the first and last element testbench
with the 1.5 mutants from a zero start (runs Q1 to Z2, design review,
section 7). The interface specification, section 5.4, gives the rule that
follows from them. They change no input of the layout.

The repeated code of release 1.4 stays as it was. The generator of the
power table takes its error, file-reading and table functions from the
register activity generator, and both committed tables are written again
from it byte for byte.

8. Release 1.6
==============

Release 1.6 is commit 7dd651e, signed off by run S39 on layout N1
(final.def 669db2bc). It repairs one fault of release 1.5. A tap swap
requested while the pipeline ran, whose code saw no ping start before the
survey leg ended, stayed pending through the idle pipeline, and every
later TAPS and SWAP write then got ERROR, so the next leg could not load
its taps. A swap still pending when the pipeline becomes idle now takes
effect then (interface specification, section 4). On release 1.5 only a
core reset ends such a request, after which ACTIVE_BANK is 0.

The repair changes one term of the swap rule. A metal change on L3 would
have taken revision 0xC3, and the locked testbench reads 0x02, so release
1.6 is a new base layout, built by the flow of release 1.5 unchanged from
the repaired RTL. The function apart from the repair, the register map,
ID, grades, outline, die area, pin edges, macro rows and spare clusters
are those of release 1.5. The placement is new, so the pins stand
elsewhere along their edges and a top built on the abstract of L3 must
take that of N1 (integration notes, section 2.3). One spare cluster
stands elsewhere (at x = 2,646.38 um, y = 68.00 um), which renumbers
clusters 27 to 29, and the revision ties are placed anew. The revision range of
the 1.5 base is narrowed to 0xC3 to 0xDF to make room for the 1.6 base.

The main figures of run S39 are listed below beside those of release 1.5,
with the project's own runs on N1 named where they are used.

======================================  ====================  ======================================
Figure                                  Release 1.5 (L3)      Release 1.6 (N1)
======================================  ====================  ======================================
power at 10.172 ns                      63.76 mW              63.95 mW (own report 64.32 mW, W10)
power at 12.207 ns, own                 58.76 mW (W7)         58.92 mW (W11)
power LF and idle, own                  54.00 and 39.50 mW    54.23 and 39.97 mW (W12, W13)
setup and hold slack at 10.172 ns       +0.133 and +0.104 ns  +0.355 and +0.121 ns
setup and hold slack at 12.207 ns, own  +0.939 and +0.130 ns  +0.791 and +0.132 ns (R5)
core insertion hf / lf                  3.370 / 3.402 ns      3.309 / 3.332 ns
core skew, port registers from mean     0.401 and 0.111 ns    0.495 and 0.107 ns
static IR drop per rail                 0.043% (0.77 mV)      0.047% (0.84 mV)
cells, synthesized and placed           27,966 and 38,572     27,864 and 38,309
utilization, routed, with taps          46.48%                46.46%
clock gates, moved and leaf copies      121 and 533           119 and 573
clock gate enables, setup and hold      +0.633 and +0.311 ns  +1.378 and +0.319 ns (956 gates)
======================================  ====================  ======================================

The hand-off model of mode shift at the slow corner is pessimistic by
0.1502 ns on three hold arcs of ahb_hsize, over the model check's bound
of 0.150 ns, so ``make handoff`` stops before it writes SHA256SUMS (run
record of release 1.6, section 5). The timed switch tests miss by
duty-cycle distortion as on L3, and no timing check fails after
power-on in them. Release 1.6 is rebuilt by ``git checkout 7dd651e`` in a
fresh clone and ``make signoff``. The run record of release 1.6 gives the
runs N1 to S39.

9. Release 1.7
==============

Release 1.7 is commit 53f4150, signed off by run S45 on layout N4
(final.def bd377b71). It repairs three results of release 1.6 that were
worse than on release 1.5, each at its cause.

* Both resets asserted together while the core ran on ref_lf cleared the
  mux enables at once and cut a pulse at the core root, which the gated
  clocks passed on (down to 0.347 ns at ss on N1). The enable
  synchronizers now have no reset. Both resets clear the live select, and
  the mux returns to HF through its handshake (interface specification,
  section 5.3). Both resets must now be held together for 40 ns.
* The shift model at ss asked 0.1502 ns more hold than the block needs,
  so ``make handoff`` failed. The model writer times some cells too fast
  while scan_en is held at 1 (o21ai, o21bai and a21o seen), and synthesis
  and repair now leave out the OR-AND-invert family, which gave the
  largest errors. On N4 the shift model at ss asks up to 0.081 ns more
  hold than the block needs, within the check's bound.
* The root's low time at ss was 6.0964 ns at 81.92 MHz. The rise and fall
  delays from the reference pin to the root, which set it, depended on
  where placement put the reference buffer and the mux NANDs. These cells
  now stand at fixed places, with the NANDs at nand2_8, and the two delays
  differ by 1.5 ps at ss and at ff.

The function apart from the power-on reset of the mux, the register map,
ID, grades, outline, die area, pin edges, macro rows and spare clusters
are those of release 1.6. The placement is new, so the pins stand
elsewhere along their edges, and a top built on the abstract of N1 must
take that of N4 (integration notes, section 2.3). hclk, hresetn and
scan_clk now stand within 20 um of the centre of the band between the
macro rows. Synthesis and repair no longer use OR-AND-invert cells. The
revision range of the 1.6 base is narrowed to 0xE3 to 0xEF to make room
for the 1.7 base.

The main figures of run S45 are listed below beside those of release 1.6,
with the project's own runs on N4 named where they are used.

======================================  ====================  ======================================
Figure                                  Release 1.6 (N1)      Release 1.7 (N4)
======================================  ====================  ======================================
power at 10.172 ns                      63.95 mW              63.52 mW (own report 63.98 mW, W14)
power at 12.207 ns, own                 58.92 mW (W11)        58.62 mW (W15)
power LF and idle, own                  54.23 and 39.97 mW    53.95 and 39.39 mW (W16, W17)
setup and hold slack at 10.172 ns       +0.355 and +0.121 ns  +0.165 and +0.128 ns
setup and hold slack at 12.207 ns, own  +0.791 and +0.132 ns  +0.180 and +0.135 ns (R7)
core insertion hf / lf                  3.309 / 3.332 ns      3.363 / 3.391 ns
core skew, port registers from mean     0.495 and 0.107 ns    0.427 and 0.044 ns
shift port registers from mean          --                    0.375 ns (limit 1.2 ns)
static IR drop per rail                 0.047% (0.84 mV)      0.039% (0.70 mV)
cells, synthesized and placed           27,864 and 38,309     28,656 and 38,185
utilization, routed, with taps          46.46%                46.49%
clock gates, moved and leaf copies      119 and 573           105 and 515
clock gate enables, setup and hold      +1.378 and +0.319 ns  +1.032 and +0.298 ns (882 gates)
root high and low, 81.92 MHz, ss        6.1106 and 6.0964 ns  6.1050 and 6.1020 ns (Y3)
shift model at ss, most pessimistic     0.1502 ns, failing    0.081 ns, passing (F2)
======================================  ====================  ======================================

The timed switch tests still miss by 1.5 ps at the root, and by more at
the strip-end registers, where the local trees add their own distortion
(integration notes, section 8). ``make reset-timed`` passes at both
corners, and ``make handoff`` writes SHA256SUMS.

The pin stage finds the band between the macro rows with the same lines
as the tree stage. They are not yet shared, so that the signed-off flow's
inputs stay as they ran. Release 1.7 is rebuilt by ``git checkout
53f4150`` in a fresh clone and ``make signoff``. The run record of release 1.7 gives the runs N2 to S45.
