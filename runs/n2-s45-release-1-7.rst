=====================================================================
Release 1.7: three results of N1 traced and repaired (runs N2 to S45)
=====================================================================

1. Faults
=========

Layout N1 of release 1.6 failed one check that L3 had passed and made two
listed misses worse. The figures below were measured on both layouts,
each rebuilt from a fresh clone (L3 at 391932a, final.def b1a7f2b6; N1 at
fe56f2c, final.def 669db2bc).

==========================================================  ==================  ==================
Result                                                      L3                  N1
==========================================================  ==================  ==================
``make handoff``                                            exit 0              stops, no SHA256SUMS
shift model at ss                                           pass, up to 0.083   3 arcs 0.1502 ns
                                                            ns pessimistic      over the 0.150 bound
root shortest low, 81.92 MHz, ss / ff (ns)                  6.0986 / 6.1006     6.0964 / 6.0993
root shortest low, 98.304 MHz, ss / ff (ns)                 5.0812 / 5.0832     5.0790 / 5.0819
both resets on ref_lf, shortest gated-clock pulse, ss (ns)  0.3942              0.3468
==========================================================  ==================  ==================

Each has a cause of its own, traced below, and each is repaired at that
cause in release 1.7, a new base layout N4.

2. Hand-off model of mode shift
===============================

The run record of release 1.6 put the error in the hold time that the
model writer takes at u_ahb_regs.state[0]. That is not so. On N1 the
writer takes the block's own hold time (-0.1974 ns) and the same clock
latency (9.8596 ns), and all of the error lies in the data delay. The
evidence, from sessions on N1's database in mode shift at ss, is listed
below (delays underated unless said otherwise).

* The error scales with the data derate and not with the clock derate
  (0.1502 ns derated, 0.1581 ns underated, 0.1581 ns with the clock derate
  alone), so it is a share of the data path.
* Giving one arc its block delay by set_assigned_delay removes 0.0376 ns
  at _13269_ (o21ai_0, A2 falling to Y rising) and 0.0331 ns at
  hold9374 (dlygate4sd3_1), and nothing at the other cells of the path.
  With that arc and the slew at hold9374/A held at the block's values, the
  error is 0.0000 ns.
* The writer times _13269_ at about 0.164 ns where the block has
  0.2873 ns, with a rising slew of about 0.048 ns at Y where the block has
  0.1334 ns. Giving the block that delay and slew reproduces the model's
  6.2863 ns (6.2864 ns).
* The error follows the cell's name. With _13269_ swapped for o21ai_1,
  o21ai_2 or o21ai_4 it is 0.070 to 0.081 ns, and 0.001 ns for a21oi_1 to
  a21oi_4. An o21ai_0 given a21oi_1's tables keeps an error of 0.082 ns,
  and an a21oi_1 given o21ai_0's tables has 0.002 ns.
* The error needs scan_en held at 1. Without the case analysis on
  scan_en it is 0, and holding every flop's SCE at 1 brings it back.
* The same cell class explains ahb_haddr (0.0948 ns, through _12309_, an
  o21ai_0), and with every o21ai cell swapped for a21oi as a timing
  stand-in every input arc of the shift model matches the block.

Why the writer does this was not found; the tool notes (tools/README.rst,
section 4) record it. The amount depends on how many such cells lie on an
input's hold path and on their loads, which is why it came and went
between layouts: trial N2a below, with o21ai cells, had every AHB input
arc exact. With o21ai left out, layout N2 had every input arc exact, but
N3 asked 0.117 ns more hold on ahb_hsize again, and giving the o21bai_1 on
that path (_13813_, A2 to Y) its block delay took 0.093 ns of it away, and
the delay cell behind it the rest. The writer mistimes more of the
OR-AND-invert family than o21ai, so synthesis and repair now leave out
every o*ai cell (``layout_dont_use`` in flow/settings.tcl). On N4 every
model passes its check, and the models of modes hf and lf match the block
within 0.010 ns on every arc. The shift models still ask more hold than
the block needs on five AHB control inputs, by up to 0.081 ns at ss,
0.040 ns at tt and 0.026 ns at ff. Giving the a21o_1 on the worst path
(_14809_, A1 to X) its block delay takes 0.076 ns of the 0.081 ns away, so
the writer mistimes that cell as well. The error is below L3's 0.083 ns
and N1's 0.150 ns, and it stays a listed item.

3. Root duty cycle
==================

The root's low time is half a period plus the rise delay, less the fall
delay, from ref_hf to the mux output. On N1 the stages add up as below
(slow corner SDF, ps, a falling edge later counted positive).

=================================  ======  ======
Stage                              ss      ff
=================================  ======  ======
reference buffer (clkbuf_8)        +12.3   +2.4
mux NAND of ref_hf (nand2_4)       -0.1    +14.0
mux output NAND (nand2_4)          -5.1    -12.1
sum, with wires                    +7.1    +4.2
=================================  ======  ======

The buffer's share depends on the slew at its input, set by the wire from
the pin, and each NAND's share on its load. Placement moved both cells
freely (the buffer sat 30 um from where it was put on N2a, and the NANDs
anywhere in the 30 um root region), so the sum moved with each layout:
L3 had +4.9 and +2.9 ps. The tree stage now makes the three mux NANDs and
the test mux output nand2_8 and places the reference buffers (30 um below
their pins), the mux NANDs and the functional NANDs of the three test
muxes at fixed spots, held FIRM. On N4 the same stages give +1.5 ps at ss
and at ff (N2 +0.9 and +1.5 ps, N3 +1.8 and +1.6 ps). The buffer's inset
was taken from trials N2b (20 um, -1.0 and -0.3 ps) and N2c (40 um, +3.0
and +2.0 ps).

4. Both resets on ref_lf
========================

Both resets together cleared the two enable synchronizers of the mux at
once. With the core on ref_lf the LF enable fell at any point of a high
phase and the HF enable rose at any point of ref_hf, so the root carried
a cut pulse, which every gated clock passed on. How short a gated pulse
got depended on the gate copy's place in the tree, which changed with
N1. The synchronizers now have no reset. Both resets clear the live select
alone, and the mux returns to HF through its handshake as after a MODE
write, so no enable changes while its clock is high (interface
specification, section 5.3). The falling-edge stage is a dfrtn_1 named
in the RTL with its reset tied off: synthesis built trial N2a's from an
inverter on the clock, and the timing models of N2a then swapped the
rise and fall insertion of both reference ports (model check of mode hf
at ss: ref_lf insertion_max rise 1.0352 ns in the model against 0.9963 ns
in the block).

At power-on the synchronizers take their first values through the same
handshake within 38 ns, while both resets must be held for 40 ns. Until
then the core clock can carry short pulses: on N4 the timed switch test
at 98.304 MHz and ss reports 1,119 pulse width checks in the first 9 ns
after time 0, while both resets are held (run Y4). They reach only state
that is undefined at power-on. The
RTL tests (locked bench, the four-state reset check, the RTL reset test)
pass, and ``make reset-crossings`` now lists 519 registers cleared by the
power-on reset alone, four fewer than on N1, with the classes unchanged.

5. Layout N4
============

N4 is built by ``make flow release`` at commit 7a5be14 (final.def sha256
bd377b71, netlist 70ec49a7). It is listed below with the layouts before
it. Each is a full build, and only N4 is released.

=====  ==========================================================  ===============  =====================
Run    Change                                                      HF root, ss/ff   Hand-off model check
=====  ==========================================================  ===============  =====================
N2a    synchronizers without reset (inverter on the clock), mux    +2.1 / 0.0 ps    fails, reference
       NANDs sized up, placement free                                               insertion rise/fall
N2b    dfrtn_1 stage, reference path fixed, buffer at 20 um        -1.0 / -0.3 ps   passes, AHB hold arcs
                                                                                    0.090 ns pessimistic
N2c    as N2b, buffer at 40 um, no o21ai                           +3.0 / +2.0 ps   passes, inputs exact
N2     as N2c, buffer at 30 um (commit 94dfd2f)                    +0.9 / +1.5 ps   passes, inputs exact
N3     as N2, hclk, hresetn and scan_clk pins at the band centre   +1.8 / +1.6 ps   passes, ahb_hsize hold
       (commit 64c9930)                                                             0.117 ns pessimistic
N4     as N3, no o*ai cells (commit 7a5be14)                       +1.5 / +1.5 ps   passes, AHB hold arcs
                                                                                    0.081 ns pessimistic
=====  ==========================================================  ===============  =====================

N2 failed its closing sign-off, S41, on one item of the clock check.

::

   FAIL  clocks       20 of 21 items passed
           fail port_skew/shift/ss_100C_1v60/scan_clk: 1.2248 ns (at most 1.2), u_cdc.u_sticky_sync.q[2]$_DFF_PN0_/CLK at 10.34, mean 11.56; 7 of 185 port registers over

The pin placer had put hclk in the north-west corner of N2 (y =
1,110.1 um, on N1 620.5 um). The hclk root is held beside its pin, so the
scan clock, which enters on the east edge, reached the bus root 2.2 ns
later than on N1 (11.743 ns before the shift balance, N1 9.584 ns), and
the bus registers near the pin came out early. L3 had hclk at the same
place and passed by a small margin. The pin stage now holds hclk, hresetn
and scan_clk within 20 um of the centre of the band between the macro
rows, where the bus logic sits. On N3 the bus root saw scan_clk at
9.529 ns and the shift port registers lay within 0.375 ns of their mean
(sign-off's clock check alone on N3). S42 wrote the record of N3, and its
closing run S43 was stopped when the hand-off check of N3 showed the
o21bai error of section 2. The runs below were first made on N2 and
repeated on N4; the figures given are N4's.

The figures of N4 are listed below beside those of N1, from the sign-off
runs S45 and S39 and the clock report at ss.

====================================  ===============  ===============
Figure                                N1               N4
====================================  ===============  ===============
power, HF workload at 10.172 ns       63.95 mW         63.52 mW
setup slack, worst                    +0.355 ns        +0.165 ns
hold slack, worst                     +0.121 ns        +0.128 ns
core insertion hf / lf                3.309 / 3.332    3.363 / 3.391
core skew                             0.495 ns         0.427 ns
port registers from their mean        0.107 ns         0.044 ns
static IR drop, VSS                   0.84 mV          0.70 mV
cells, synthesized and placed         27,864, 38,309   28,656, 38,185
utilization, routed, with taps        46.46%           46.49%
wire length                           2.262 m          2.253 m
moved gates, leaf gate copies         119, 573         105, 515
clock cells                           1,600            1,464
====================================  ===============  ===============

The routed repair's own estimate after it read +0.103 ns of setup and
+0.150 ns of hold (N1 +0.282 and +0.124 ns).

6. Results after the repair
===========================

The runs of section 1 are repeated on N4 below, from the reports named.

==========================================================  ==================  ==================  ==================
Result                                                      L3                  N1                  N4
==========================================================  ==================  ==================  ==================
``make handoff`` (F2)                                       exit 0              stops               exit 0, SHA256SUMS
shift model at ss                                           pass, up to 0.083   3 arcs 0.1502 ns    pass, up to 0.081
                                                            ns pessimistic      over the bound      ns pessimistic
root shortest high / low, 81.92 MHz, ss (ns, Y3)            -- / 6.0986         6.1106 / 6.0964     6.1050 / 6.1020
root shortest high / low, 81.92 MHz, ff (ns, Y3)            -- / 6.1006         6.1077 / 6.0993     6.1050 / 6.1020
root shortest high / low, 98.304 MHz, ss (ns, Y4)           -- / 5.0812         5.0932 / 5.0790     5.0875 / 5.0845
root shortest high / low, 98.304 MHz, ff (ns, Y4)           -- / 5.0832         5.0903 / 5.0819     5.0876 / 5.0846
both resets on ref_lf, shortest gated pulse, ss (Z3)        0.3942              0.3468              no short pulse
==========================================================  ==================  ==================  ==================

The root's low time now exceeds L3's at every grade and corner, and its
high time stays above half a period. The low time misses half a period by
1.5 ps at ss and ff. At the registers at the strip ends the west register
fares better than on N1 (low time 6.0858 ns at ss and 81.92 MHz against
6.0663 ns) and the east register worse (low time 6.0242 ns, where N1's
shortest was a high time of 6.0769 ns). The east register of N4 is
another register than N1's, 584 um further east, and its distortion comes
from the local tree's clkbuf stages, which pass a falling edge later than
a rising one and which each layout builds anew. The requirement measures
the core root, and the strip ends stay a listed miss.

The both-reset scenarios of the timed reset runs on N4 are listed below
(run Z3 at ss and Z4 at ff, ``make reset-timed``). No gated clock or
macro clock carries a pulse shorter than the largest minimum width of its
sinks.

========================  =================  =================  ===========================
Scenario, both resets     Phases, ss / ff    Short pulses, N1   Short pulses, N4 (ss / ff)
========================  =================  =================  ===========================
TAPS write, bank 1        96 / 152           577 (ss, Z5)       0 / 0
SEEDS write               139 / 114          --                 0 / 0
MODE write                54 / 54            31 (ss)            0 / 0
lanes read, bank 0        75 / 58            --                 0 / 0
========================  =================  =================  ===========================

The N1 figures are those of section 1, and of run Z5, which ran the two
TAPS scenarios of the slow corner on N1 for this record. The shortest
pulse of Z5 was a low pulse of 0.4937 ns at clockgate$_613 (limit
1.5229 ns).

7. Other runs on N4
===================

The project's own runs on N4 are listed below.

=====  ================================================  ==============================================
Run    Command                                           Result
=====  ================================================  ==============================================
W14    ``make power``                                    63.98 mW at 10.172 ns (N1 64.32, W10)
W15    ``make power POWER_PERIOD=12.207``                58.62 mW (N1 58.92, W11)
W16    ``make power POWER_TEST=lf_workload``             53.95 mW (N1 54.23, W12)
W17    ``make power POWER_TEST=idle``                    39.39 mW (N1 39.97, W13)
R7     ``make grade-timing``, 12.207 ns                  setup +0.180 ns, hold +0.135 ns, GRADE PASS
R8     ``make grade-timing GRADE_PERIOD=10.172``         setup +0.174 ns, hold +0.135 ns, GRADE PASS
Y3     ``make switch-test-timed``                        miss by 1.5 ps at the root (section 6)
Y4     ``make switch-test-timed-98``                     miss by 1.5 ps at the root (section 6)
Z3     ``make reset-timed``, slow corner                 no violation, no short pulse
Z4     ``make reset-timed``, fast corner                 no violation, no short pulse
Z5     reset-timed on N1, two TAPS scenarios, ss         6 violations each, 577 short pulses with both
                                                         resets
Q4     ``make reset-crossings``                          RESET CROSSINGS PASS, rst_n 74 groups,
                                                         hresetn 40, power-on 519 registers
F2     ``make handoff``                                  every model check passes, SHA256SUMS written
K3     ``make eco-reference``, ``eco-trial``,            no-change list passes, T1 and T2 stopped
       ``eco-trial-t2``                                  (section 8)
=====  ================================================  ==============================================

The worst setup path of R7 is the recovery of u_cdc.u_sticky_sync.first[2]
from the bus reset (+0.180 ns), which does not depend on the grade, and
that of R8 the sample input from s_axis (+0.174 ns); the worst between
data registers is +2.304 ns at 12.207 ns and +0.269 ns at 10.172 ns. The
882 gate enables pass at 10.172 ns (``make gate-paths``): setup +1.032 ns
at ss and hold +0.298 ns at ff. ``make equivalence-routed`` proves the
routed netlist of N4 equal to the RTL (EQUIVALENT, 15 s).

``make reset-timed`` passes on N4 at both corners, the first layout on
which it does: no scenario left a violation, and the bus reset in a SCALE
write (case A3 of the design review), which mixed old and new bits on L3,
did not meet its window. On N1 (Z5) and on the trial layout N2 a core
reset in a TAPS write with ACTIVE_BANK at 1 wrote the word in flight at
another address, in bank 1 on N1 (6 phases at ss) and in the loading
bank on N2 (6 phases at ss, 3 at ff), when the reset reached the macro's
web0 pin 0.02 to 0.20 ns after its clock edge, after the bank's address
had changed. The rule of interface specification, section 5.4, named one
more word of bank 1 at another address; it now names either bank. A line
of N2's run is below.

::

   RESET violation 2165292.2500 ns phase 177 rst_n taps_write bank1: u_taps0 address 152 expected 000409e9 found 00078810

The fast-corner switch runs of N2 reported one setup violation at each
grade on u_beamformer.u_delay_writer.delay_even_wdata[4], which run V2
traced to an asynchronous core reset assertion (rst_n at 23,216.99 ns,
the data pin 1.93 ns later and the clock 0.14 ns after that); the
register is loaded again before the even delay bank is written. The trace
module is tests/switch/switch_trace_n2.sv. N4's switch runs report no
such violation.

8. Metal changes on the new base
================================

The ECO stage ran its three lists on N4 (run K3). The no-change list
passes: 37 nets edited and routed again and checked at ss and ff, the
netlist equals the base and every base layer matches (BASE LAYERS
MATCH). Trial T2 is stopped on load at both corners (0.4592 pF on a spare
xor2_1 at ss against 0.0458 pF, 0.4179 pF at ff against 0.1062 pF).
Trial T1, which passed on N1 with 0.649 and 0.711 ns of slew, is stopped
on N4: the stage's check reads 1.478 and 1.464 ns of slew on
IRQ_ENABLE[0] and [1] and 1.349 ns on the new ID[5] net at ss (limit
0.75 ns), through the spare xor2 of
cluster 11 at x = 925.5 um, which stands 480 um east of the IRQ_ENABLE
registers on N4 and 170 um on N1. Sign-off's electrical check fails the edited layout as
well, so ``make eco-trial`` passes on the agreement of the two. A metal
change on N4 that edits the IRQ_ENABLE logic needs a spare nearer to it.

9. Sign-off
===========

S40 ran bench, size, placement, routing, slack, power, exceptions and
constrained with --record on N2 in the working tree at commit 94dfd2f,
which wrote runs/signoff.csv for N2 (commit 694a9b6), and S41, ``make
signoff`` in a fresh clone at 694a9b6, failed on the clock check (section
5). S42 wrote the record of N3 (commit 8d6403b), and S43 on N3 was
stopped. S44 ran the same record set on N4 at commit 7a5be14, which wrote
runs/signoff.csv for N4 (commit 53f4150), and every check that it ran
passed. S45 is ``make signoff`` in a fresh clone at commit 53f4150 with
an empty build folder, outside the project's folder.

S45 rebuilt N4 from synthesis with final.def bd377b71 and netlist
70ec49a7, the same as in the working tree, ran the sign-off command and
then the own checks, and make exited 0 after 32 minutes. Its check lines
are below, with the times left out.

::

   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  antenna      1 of 1 items passed
   PASS  bench        16 of 16 items passed
   PASS  clocks       21 of 21 items passed
   PASS  constrained  26 of 26 items passed
   PASS  corners      15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    14 of 14 items passed
   PASS  design       14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   28 of 28 items passed
   PASS  equiv        6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  goals        4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  power        5 of 5 items passed
   PASS  record       17 of 17 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  sdc          35 of 35 items passed
   PASS  size         2 of 2 items passed
   PASS  slack        78 of 78 items passed
   PASS  structure    7 of 7 items passed
   SIGNOFF PASS umpqua_rlp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own checks: PASS

Its figures are those of S44: power 63.519 mW, setup +0.16507 ns, hold
+0.12763 ns, 28,656 synthesized and 38,185 placed cells, 67,450 timed
endpoints, 47 exceptions on 428 endpoints. The static drop is 0.70 mV
(0.039%) on VSS and 0.63 mV on VDD. The clock check puts the shift port
registers within 0.375 ns of their mean (limit 1.2 ns). Core insertion is
3.363 ns in mode hf and 3.391 ns in mode lf (clock report of the own
checks), 54 and 59 ps more than on N1: the root path takes 16 ps more at
ss with the nand2_8 stages and the fixed wires, and the tree the rest.
Sign-off's mutant draw left one control mutant, the state term of
last_write in mf_sequencer held at 1, which is equivalent, as in S39.
``signoff lock`` passed in the working tree at 53f4150. CI (.ci/run in a
fresh clone with an empty HOME) passed at commit 278743b, after the
documents of the release, with 11 steps passed and none failed in
5 minutes.

10. Not done or not checked
===========================

* The timed switch tests still miss at the root by 0.9 ps at ss and
  1.5 ps at ff, and by 33 to 53 ps at the strip-end registers, more than
  on N1 (section 6).
* The core reset in a TAPS write writes a word at another address of the
  loading bank on N4 and of bank 1 on N1 (section 7). The fix that design
  review case A1 names for a later release would remove it.
* Why the model writer times o21ai cells too fast was not found. The
  o21ai cells are left out of the whole netlist, not only the paths that
  the shift models time; their cost in area and power was not measured
  apart from the new layout's other changes (cell area 494,056 um2 against
  489,718 um2 on N1, power 64.39 mW against 63.95 mW).
* The gap between the flow's extraction and sign-off's on ahb_hrdata[20]
  was not traced (section 7).
* The layouts N2a to N3 were measured only as sections 5 and 9 give.
* Whether the model writer mistimes every o*ai cell was not tested cell by
  cell; o21ai and o21bai were seen, and the family is left out whole.
* Software cannot tell release 1.7 from 1.6 or 1.5 by the ID.
