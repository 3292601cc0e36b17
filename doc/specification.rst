================================
Umpqua-RLP design specification
================================

1. Design
=========

Umpqua-RLP is the range-line processor of a dual-frequency side-scan sonar
SoC. It takes decimated complex baseband from 16 receive elements, eight
per side, matched-filters every channel against the two transmit codes
(code 0, the up-chirp, and code 1, CW), keeps the filter outputs in a
delay line, and forms one focused beam per side and code for every range
cell. It is one flat level in sky130hd with nine SRAM macros, built with
LANES = 4 multiply-accumulate lanes.

The ports and registers are given in the interface specification. This
document gives the function, the schedule and the arithmetic, then the
clocking, floorplan and budgets of the implementation.

2. Data flow
============

2.1 Units
---------

The pipeline is made of the units below, all on the core clock but
ahb_regs.

================  ====================================================================
Unit              Function
================  ====================================================================
sample_in         registers beats at the north edge and stages the 16 samples of a set
mf_sequencer      writes each set into the history, issues (slot, code, tap) for every cycle of the schedule, gates the lanes and banks
mac_lane          complex multiply of 12-bit I/Q by a 10-bit complex tap, 30-bit accumulate with clear
tap_store         two tap banks, the swap rule, and the tap word pipeline to both halves of the strip
delay_writer      scales each filter output to 16-bit I/Q and writes it into the even or odd delay bank
focus_recursion   delay and phase recursion of every element and code, reseeded per range segment
focus_engine      reads, interpolates, rotates, weights and sums one element per cycle
beam_out          32-word output FIFO and the valid/ready port
core_regs         core-domain registers, counters and sticky bits
ahb_regs          AHB-Lite slave and the hclk-domain registers
cdc               request/acknowledge handshake between hclk and core, status synchronizers
clock_root        glitch-free clock mux, live clock select, test muxes, reset synchronizers
================  ====================================================================

2.2 Period schedule
-------------------

A period starts when a complete sample set is held, the previous period's
tap issue has ended, and the focusing side can take a new period. The
sequencer first writes the 16 samples into the four history banks (one
cycle for each of the four channel slots, all banks together), then issues
taps without a gap. Lane k filters channels 4k to 4k + 3. The issue order
is slot s (0 to 3), then code c (0, 1), then tap t (0 to T - 1), where T is
56 taps in HF mode and 120 in LF mode (14 x LANES and 30 x LANES). Every
lane uses the same tap word and the same history address in a cycle, so a
period issues 4 x 2 x T taps: 448 cycles in HF and 960 in LF.

The 64 cycles left in each HF period (and in each LF one) take the history
writes, the lane pipeline drain and the start of the next period. The
clock gates of the lanes are closed outside the issue cycles and their
drain, and each SRAM bank is clocked only in cycles that access it.

After the last accumulation of the period the 32 filter outputs are
written into the delay line, and the focusing engine forms the period's
range cell: 32 element cycles, code 0 first, channel 0 to 15 within each
code, then the four beam words into the output FIFO.

2.3 History
-----------

Each history bank holds four channels. Channel slot s of bank k keeps its
last 128 samples in words s x 128 to s x 128 + 127, so the address wraps
without arithmetic; at most 120 are read. A word holds I in bits [11:0] and
Q in [23:12].

2.4 Delay line
--------------

Each delay bank holds 32 streams (code c and channel ch, stream index
16c + ch) of 16 samples. Sample n of a stream is in the even bank when n is
even and in the odd bank when n is odd, at word 16 x stream + n[4:1], with
I in bits [15:0] and Q in [31:16]. A stream therefore holds its last 32
samples, and the two reads of an interpolation (samples m and m - 1)
always fall in different banks.

3. Sample index and reset state
===============================

Sample index n counts the processed sets from 0 after a core reset. Every
statement below about sample n - t refers to the set processed t periods
earlier. After a core reset the history and delay banks are written with
zeros, so a sample older than the first set after the reset reads as 0 in
both the filter and the interpolation. The tap and seed banks are not
cleared. The recursion state of both codes is cleared and marked invalid.

4. Arithmetic
=============

All values are two's complement unless stated. floor() is the arithmetic
right shift, and sat16() clamps to -32768 and 32767.

4.1 Matched filter
------------------

For channel ch, code c and sample n, with x the channel's samples and
(ti, tq) the taps of code c in the tap bank that is active for period n::

    yi = sum over t = 0 .. T-1 of  xi[n-t] * ti[t] - xq[n-t] * tq[t]
    yq = sum over t = 0 .. T-1 of  xi[n-t] * tq[t] + xq[n-t] * ti[t]

Samples are 12 bits and taps 10 bits. The accumulator is 30 bits wide and
can't overflow, since 120 x 2 x 2^11 x 2^9 is less than 2^29.

4.2 Delay-line scaling
----------------------

With s = SCALE.SHIFT, each filter output is written into the delay line
as::

    d = sat16(y)                        when s = 0
    d = sat16(floor((y + 2^(s-1)) / 2^s))  when s > 0

for I and Q separately. This is a right shift with rounding half up.

4.3 Interpolation
-----------------

An element's delay state D is a 32-bit unsigned number in units of 2^-27
sample. Its integer part i = D[31:27] and fraction f = D[26:19] (8 bits)
give the delay. For range cell n the engine reads x0 = d[n - i] and
x1 = d[n - i - 1] of the element's stream, with sample indexes taken modulo
32 within the delay line, and forms::

    vi = x0i + floor((x1i - x0i) * f / 256)
    vq = x0q + floor((x1q - x0q) * f / 256)

Delays of 31 samples or more read a slot that has already been rewritten;
the seeds must keep i at 30 or less.

4.4 Rotation
------------

The phase state P is a 32-bit unsigned number in units of 2^-32 turn. With
k = P[31:24], the rotation coefficients are::

    ck = round(511 x cos(2 pi k / 256))
    sk = round(511 x sin(2 pi k / 256))

rounded to the nearest integer (no value lies at a tie), and::

    ri = floor((vi * ck - vq * sk) / 512)
    rq = floor((vi * sk + vq * ck) / 512)

4.5 Weighting and beam sums
---------------------------

With w the element's 10-bit unsigned weight (units of 2^-9)::

    ei = floor(ri * w / 512)
    eq = floor(rq * w / 512)

Beam (code c, side s) is the sum of e over the elements of that side whose
active flag is set and whose code is valid (section 5), and the beam word
is sat16 of each sum: I in bits [15:0] and Q in [31:16]. Side 0 has
channels 0 to 7, side 1 channels 8 to 15. A beam with no active element is
zero.

5. Focusing recursion
=====================

5.1 State
---------

Each code c keeps, for each of the 16 elements, the delay state D (32 bits
unsigned), its first difference D1 (24 bits) and second difference D2
(16 bits), the phase state P (32 bits unsigned), P1 (24 bits) and P2
(16 bits), the weight and the active flag. Each code also keeps a valid
flag, its segment index g (0 to 3) and a cell count m (16 bits).

5.2 Seeding
-----------

Seeding element e of code c from segment g reads seed entry (g, e)
(interface specification, section 3.4) and sets::

    D  = delay << 16          P  = phase << 16
    D1 = sext24(ddelay) << 8  P1 = sext24(dphase) << 8
    D2 = dddelay              P2 = ddphase

with the weight and the active flag copied.

5.3 Step for each range cell
----------------------------

For sample n, each code c takes one of these steps before its beams are
formed, with the ping start flags read from the set's channel-0 beat.

=======================================================  ============================================
Condition                                                Step
=======================================================  ============================================
the set carries a ping start of code c                   valid = 1, g = 0, m = 0, seed every element from segment 0
valid, g < 3 and m + 1 = SEGMENT_CELLS (mod 2^16)        g = g + 1, m = 0, seed every element from segment g
valid otherwise                                          m = m + 1 (mod 2^16) and advance every element
not valid                                                nothing; the code's beams are zero
=======================================================  ============================================

Advancing an element sets D = D + sext32(D1) and D1 = D1 + sext24(D2),
both modulo their width, and the same for P, P1 and P2. The state used for
range cell n is the one after the step.

The 32 element states turn past one update point, which adds, seeds or
passes each state as it goes by. Whether it adds or seeds is registered a
cycle ahead from the next state of the sweep, the pass and the code
steps, with one copy of each select for the delay words, one for the
phase words and one for the remaining fields, so that no select reaches
the adders through the sweep logic. An assertion in the RTL checks in
every cycle that each copy equals the select it stands for. The ring's
turn enable is registered a cycle ahead in the same way (ring_turn),
because the ring's clock gates sit high in the clock tree and see the
clock early (section 10.1). It must equal the turn in every cycle, and an
assertion checks it. The update selects are high in only 32 of the 64
turns of a range cell, so they cannot stand in for it.

The two pings in the water are at different ranges, so each code keeps its
own state and its own segment. Since the ping code is carried in the
sample input, a core reset between pings leaves no doubt about which code a
later ping start belongs to.

6. Tap banks and swaps
======================

The lanes read the active bank (CORE_STATUS.ACTIVE_BANK) and the host
writes the other one. A bank holds both codes, at word {code, tap[6:0]}.
A swap request names a code. While the pipeline runs it waits, and the
banks change before the filtering of the first set whose channel-0 beat
carries a ping start of that code, so the ping still in the water keeps
its taps until its own next ping start. The loading bank must carry the
other code's taps unchanged, so changing both codes takes two swaps. While
the pipeline is idle a swap takes effect at once, which is how both banks
are loaded before a survey.

7. Clocks, modes and resets
===========================

7.1 Clocks
----------

The core clock is one of two references, chosen by the survey mode.
ref_hf is 512 times the HF sample rate and ref_lf is 1,024 times the LF
sample rate of 75 kS/s, which gives the 512 and 1,024 cycle sample
periods. Release 1.4 is timed for the 98.304 MHz HF grade (192 kS/s) and
also runs at the 81.92 MHz grade of earlier releases (160 kS/s), so its
layout is timed at both HF periods. Both references run continuously and
are asynchronous to each other and to hclk. The block has the clocks
below, with the HF periods of the 98.304 MHz grade.

========  ===========  ==========  ==============================  ==================================================
Clock     Period (ns)  Frequency   Source                          Drives
========  ===========  ==========  ==============================  ==================================================
ref_hf    10.172       98.304 MHz  clock generator, north pin      clock mux input, hf synchronizer of the mux
ref_lf    13.020       76.8 MHz    clock generator, north pin      clock mux input, lf synchronizer of the mux
core_hf   10.172       98.304 MHz  clock mux output, from ref_hf   all core registers and macros in mode hf
core_lf   13.020       76.8 MHz    clock mux output, from ref_lf   all core registers and macros in mode lf
hclk      20.000       50 MHz      fabric, west pin                AHB slave, live clock select, hclk side of the CDC
scan_clk  40.000       25 MHz      tester, east pin                all domain roots in mode shift
========  ===========  ==========  ==============================  ==================================================

7.2 Glitch-free clock mux
-------------------------

The core root is a glitch-free mux of the two references, followed by the
core test mux. Each source has a two-stage synchronizer for its enable,
clocked by a branch of that source. The first stage samples on the rising
edge and the second on the falling edge, which makes the enable change
only while its clock is low. The two sides are cross-coupled, and the
enable of one source is requested only while the other enable is off.
The mux is a NAND pair, NAND(NAND(ref_hf, en_hf), NAND(ref_lf, en_lf)),
and the core test mux is a second NAND pair that passes scan_clk when
test_mode is 1. Both are made of kit NAND cells instantiated by name in
wrapper modules, so that synthesis keeps them as drawn. The references
reach the NAND pair directly, and the core path holds these two NAND pairs
and no other cell. The branches that clock the synchronizers have test
muxes of their own (section 7.4), which stay out of the core insertion.

On a switch the enable of the old source falls first. The core clock then
stays low until the new side has seen that enable off, and the new enable
rises while the new clock is low. No high or low time at the core root may
be shorter than half a period of the faster source, 6.10 ns. The switch
test checks this on the netlist with twenty switches each way, at random
phase between running sources, and reports the shortest high and low
times.

The falling-edge stage and the enable inputs of the NAND pair are
half-cycle paths (6.10 ns in HF), and the timing analysis checks each
enable against its clock at the NAND as a clock gating check. The four
synchronizer flops are placed next to the NAND pair to keep these paths
short.

7.3 Live clock select
---------------------

The mux select is the live clock select, a register on hclk that is kept
apart from the other hclk registers. It is reset only at power-on, which is
when rst_n and hresetn are low together. That condition reaches the
register through its own reset synchronizer on hclk, and MODE writes are
held in wait states until the synchronizer releases. The select changes
only when a MODE write is accepted (interface specification, section 3.5),
and MODE reads it back. A reset of either domain alone therefore leaves the
core clock source as it is.

The core reads the select through a two-stage synchronizer to choose the
schedule of section 2.2. No handshake is needed, because the select only
changes while the pipeline is idle.

7.4 Test clocking
-----------------

A test mux sits at the root of each clock domain: the core root after the
glitch-free mux, the hclk root, and the two reference branches that clock
the synchronizers of the mux. With test_mode at 1 all of these roots
carry scan_clk, and the synchronizer flops of the mux shift like any other
register. Every reset synchronizer is bypassed while test_mode is 1, to
avoid a domain being reset by chain data passing through it. The bypass
is a mux2 on the synchronizer output, put in by the scan stage of the
layout together with the scan flops, and the RTL synchronizer has none:
synthesis gates no clock behind a register whose asynchronous clear an
input reaches through logic (section 10.5). scan_en opens each clock gate
through its test enable, the gates that synthesis infers included.

In mode shift every port is timed against scan_clk, and the port
registers must see it within 1.2 ns of their mean. scan_clk enters at the
east edge and reaches the test muxes of the core root and the reference
branches in the middle of the north row, and that of the hclk root at the
west end, over a buffered net of 5.5 mm. The roots' own trees differ as
well, so the hclk root's port registers saw scan_clk about 3.9 ns after
the core root's. The flow therefore measures, at the slow corner in mode
shift, the mean arrival of the port registers behind each root (the
synchronizers, for a reference branch), and puts delay cells on the scan
leg of each earlier test mux until its mean is within 0.05 ns of the
latest. The functional legs are untouched, so the insertion in modes hf
and lf does not change. Shift hold is repaired after this, at both
corners.

7.5 Resets
----------

The block has two reset inputs, and their effect on registers and ports is
given in the interface specification, section 5. The table below gives how
each reset is asserted and released.

==============================  =================  ==================  ==============================================
Reset                           Domain             Assertion           Release
==============================  =================  ==================  ==============================================
rst_n                           core               asynchronous        two-stage reset synchronizer on the core clock
hresetn                         hclk               in step with hclk   used directly, timed like the AHB inputs
rst_n and hresetn low together  live clock select  asynchronous        own reset synchronizer on hclk
==============================  =================  ==================  ==============================================

The fabric releases hresetn in step with hclk, as AMBA requires. A
synchronizer on it would keep the address-phase registers in reset for two
more cycles while hreadyout is already high, and a transfer in the first
cycle after reset would complete and be lost. Its recovery and removal are
timed instead. Each reset is also synchronized into the other domain,
because a reset of either side must clear both halves of every hclk/core
handshake.

7.6 Modes and constraints
-------------------------

The block is closed in three modes, each with its own SDC, as listed
below. Both references are defined in both functional modes, because each
one clocks its side of the mux whichever source is selected.

=====  ==============================  ==================================================
Mode   Clocks                          Case analysis
=====  ==============================  ==================================================
hf     ref_hf, ref_lf, core_hf, hclk   mux select on ref_hf, test_mode 0, scan_en 0
lf     ref_hf, ref_lf, core_lf, hclk   mux select on ref_lf, test_mode 0, scan_en 0
shift  scan_clk                        test_mode 1, scan_en 1
=====  ==============================  ==================================================

Synthesis and the layout flow read one implementation SDC that merges
modes hf and lf. In it core_hf and core_lf are both generated at the mux
output and declared logically exclusive. They are not physically
exclusive, because both sources keep toggling at the mux while one of them
drives the tree, and crosstalk between the two must still be analyzed. The
tree builder cannot work on a pin that carries two generated clocks, so
the implementation SDC creates core_hf and core_lf once the tree is built,
and the flow reads it again at that point.

Setup is closed at the slow corner and hold at the slow and fast corners,
in all three modes. Setup uncertainty is 0.35 ns and hold uncertainty
0.05 ns on every clock. Cells and nets carry 5% early and late derates,
and the macros 10% (section 8.3).

Every crossing between asynchronous clocks ends on a synchronizer or on a
handshake register, and so does rst_n. Each such path gets a maximum delay
that ignores clock latency, and its hold check is removed. Apart from the
exclusive pair behind the mux, no clock group or whole-clock false path is
used, and each exception carries its reason in the SDC. The bounds are
listed below.

==============================================  ========  ==========================================================
Paths                                           Bound     Reason
==============================================  ========  ==========================================================
hclk to the core, data and requests             10.0 ns   held data settles before its request is seen, below one
                                                          core period of the 98.304 MHz grade (10.172 ns)
core to hclk, acknowledge, read data, sticky    10.0 ns   the same, in the other direction
hclk to the mux synchronizers, and back         10.0 ns   live select and power-on reset into the synchronizers,
                                                          mux enables back for STATUS.SWITCHING, below one period
ref_hf to ref_lf, each way                      10.0 ns   each mux enable into the other source's synchronizer
hresetn into the bus reset synchronizer         12.0 ns   its 11.0 ns input budget alone exceeds 10.0 ns, and no
                                                          data is held behind a reset release
rst_n into the reset synchronizers              12.0 ns   asynchronous reset, whose release the synchronizers
                                                          resolve, with no data held behind it
==============================================  ========  ==========================================================

The hresetn bound names the port, so it takes precedence over the bound
from hclk to the core. Every bound lies within the 12.0 ns limit of the
sign-off limits.

7.7 Port budgets
----------------

The sample input and the beam output count from the reference pin, because
the neighbors' budgets already include the core insertion limit of
section 10.3. The AHB ports and hresetn count from the hclk pin, because
the fabric balances its clock tree to that pin and launches and captures
at pin time. Counting from the pin adds the hclk insertion of the block to
the output paths and to the input hold checks, as the fabric sees them. The
budgets are listed below. Each port is driven by a sky130_fd_sc_hd__buf_4
and loaded with 10 fF.

=========================  ======  ============  =====================  ======================
Ports                      Mode    Counted from  Input delay, min, max  Output delay, min, max
=========================  ======  ============  =====================  ======================
s_axis_*                   hf      ref_hf pin    0.0, 5.5 ns            0.0, 4.9 ns
s_axis_*                   lf      ref_lf pin    0.0, 6.8 ns            0.0, 5.2 ns
beam_*                     hf      ref_hf pin    0.0, 4.9 ns            0.0, 4.9 ns
beam_*                     lf      ref_lf pin    0.0, 5.2 ns            0.0, 5.2 ns
ahb_*, hresetn             hf, lf  hclk pin      0.0, 11.0 ns           0.0, 10.0 ns
all ports timed in shift   shift   scan_clk pin  0.0, 10.0 ns           0.0, 10.0 ns
=========================  ======  ============  =====================  ======================

Note that the sign-off limits still count the AHB budgets from the mean
clock arrival at the registers. The SDC counts them from the pin, and the
difference stays open until the limits follow.

8. Memories
===========

8.1 Macros
----------

The block holds nine SRAM macros of two sizes, each behind a wrapper
module (sram_512x32 or sram_256x32) whose macro instance is u_macro. They
are listed below.

==============================  ==================================  ===============  =================================================
Instance                        Macro                               Size (um)        Contents
==============================  ==================================  ===============  =================================================
g_history[0] to [3].u_history   sky130_sram_2kbyte_1rw1r_32x512_8   683.1 x 416.54   history, section 2.3
u_taps0, u_taps1                sky130_sram_1kbyte_1rw1r_32x256_8   479.78 x 397.5   tap banks, section 6
u_delay_even, u_delay_odd       sky130_sram_2kbyte_1rw1r_32x512_8   683.1 x 416.54   delay line, section 2.4
u_seeds                         sky130_sram_1kbyte_1rw1r_32x256_8   479.78 x 397.5   seeds, interface specification, section 3.4
==============================  ==================================  ===============  =================================================

8.2 Ports and read timing
-------------------------

Only port 0 is used, for reads and writes. Port 1 is tied inactive (csb1
high, clk1 and addr1 low), because its pins face away from the logic. Each
wrapper gates its macro clock with the chip select through a clock gate.

A request is sampled at a rising edge, and the macro drives its read data
after the following falling edge. The wrapper registers the data at the
next rising edge, in flip-flops placed within 150 um of the data pins of
the macro, and holds it until the next read is captured. With the request
registered at edge E0, the macro samples it at E1 and the data is valid at
the wrapper output from E2.

8.3 Views and derate
--------------------

The macros have typical Liberty views only. Every macro timing arc is
derated by 10% at all corners, and figures that rest on these views are
estimates. The views also put a 0.04 ns slew limit on the address and mask
pins that no kit cell meets. The flow repairs against a run-time copy of
the views without that limit, and the SDC sets a maximum transition on
those pins in its place.

9. Floorplan
============

9.1 Outline and core size
-------------------------

The block is a strip with an aspect ratio of 5:1. Its long edges face the
front end to the north and the image line buffer to the south. The starting
utilization is 45%, counting standard cells, taps and macros over the core
area.

The first estimate of the core follows from the areas. The six 512x32 and
three 256x32 macros take 6 x 683.1 x 416.54 + 3 x 479.78 x 397.5 um2, which
is 2.28 mm2. The planned 40,000 cells take about 0.49 mm2 at an average of
12.2 um2 each, taps included. At 45% the core needs
(2.28 + 0.49) / 0.45 = 6.15 mm2, which at 5:1 is 5,545 x 1,109 um. The
first estimate is therefore a core of about 5540 x 1110 um. That height also holds
the two macro rows of 416.54 um with a logic band of 277 um between them,
taken as about 270 um.

The core is set from the synthesized cell area by the same rule, and joins
the sign-off limits at RTL freeze. The first synthesis of the full RTL
(commit 96034fa) gave 399,745 um2 of standard cells. With the 2,279,368
um2 of the macros, 45% gives a core of 6.09 mm2, which the floorplan sets
to 5,519.54 x 1,104.32 um (aspect 5.0) inside a die of 5,545.30 x
1,131.52 um. Utilization with taps is 44.98% at the floorplan and 46.87%
after placement, with repair buffers (run P10 of the run log).

9.2 Macro rows
--------------

The macros sit in two rows that face the central band, as listed below
from west to east.

=====  ===============================================  ===========  =============
Row    Macros, west to east                             Orientation  Port 0 faces
=====  ===============================================  ===========  =============
north  H0, H1, T0, T1, H2, H3                           R0           south
south  S, D_even, D_odd                                 MX           north
=====  ===============================================  ===========  =============

Hk is history bank k, T0 and T1 the tap banks, S the seeds table, and
D_even and D_odd the delay-line banks. The tap banks are in the middle of
the north row, so that the tap word reaches the four lanes from the
center. The gap between them holds the clock root and the sample input
registers under the north pins. Each lane is placed below its history
bank, and the beam output sits between the delay banks above the south
pins.

Macros sit flush with the core edge, because a row piece with less than
14 um free beside a macro is dropped when rows are cut, and gets no tap
cells. Channels between macros are at least 60 um wide. Each macro has its
port 0 clock, select, write enable and upper address pins on its west edge
and port 1 pins on its east edge. Both sides need room for pin access and
for the cells that tie port 1. The north row takes 3,692 um of macros and
300 um of channels, which leaves about 1,550 um of the core width for the
two ends and the center gap.

9.3 Die margin and port 1 ties
------------------------------

The die extends at least 12 um beyond the core on every side. Since the
macros are flush with the core edge, some port 1 pins face the boundary:
clk1, addr1[0] and addr1[1] of each 512x32 macro and clk1 and addr1[0] of
each 256x32 macro. They can only be reached from outside the macro, along
the margin. At a met3 pitch of 0.68 um, 12 um gives about 17 tracks for
these wires and their spacing to the die edge.

Port 1 of every macro is tied off, and the tie nets must meet the slew
limit like any other net. Each port 1 pin therefore gets a tie cell of its
own, placed by script before global placement in the nearest free row,
two rows clear of the macro halo and 15 um aside of the pin, so that the
pin's own access stays free. The cell is fixed, with a free site held on
each side until fill. A pin on the outer edge is reached from the channel
at the macro's corner. Every port 1 pin must lie within 160 um of its tie
cell, and the floorplan check holds this rule. Every other constant input
gets a tie cell at the load.

Seven rows between each macro and the core edge were tried first, which
would have put every tie beside its pins. Fewer rows are dropped when rows
are cut, and seven narrowed the band by 38 um, so that global routing
overflowed in 1,946 gcells around the band center against 441 with flush
macros (runs C7 and C9 of the run log).

9.4 Pins
--------

The pins are placed by script on the edges below, 187 in all.

=====  ==============================================================  =====  ======================================
Edge   Ports                                                           Count  Place
=====  ==============================================================  =====  ======================================
north  s_axis_tdata, s_axis_tuser, s_axis_tvalid, s_axis_tready,       43     middle, in the gap between T0 and T1
       ref_hf, ref_lf, rst_n
south  beam_data, beam_index, beam_valid, beam_ready                   36     middle, between D_even and D_odd
west   hclk, hresetn, ahb_*                                            89     along the edge
east   scan_clk, scan_en, test_mode, scan_in, scan_out                 19     along the edge
=====  ==============================================================  =====  ======================================

10. Clock tree and power
========================

10.1 Core tree
--------------

The core root (glitch-free mux, then test mux) sits in the gap between the
tap banks, 60 um below the reference pins, so that their buffers drive
short nets. A designed trunk of clkinv_16 stages runs south
from the root to the center of the band, where two pairs of stage-2
inverters drive the runs along the band. The trunk nets are on met3 and
met4 at double width and spacing.

The band is cut into eight segments of 690 um. The four inner segments
hold most of the 10,300 core registers, and take their taps from the
inner stage-2 runs through clkbuf_16 buffers, which keep the root's
polarity. The outer stage-2 inverters drive a run of their own to a
stage-3 inverter at each quarter point, which reaches the outer segments
through a pair of stage-4 inverters at each eighth point, so that the
inner taps' load does not slow the outer edge. A segment with more than
120 sinks gets further tap cells of its own kind on its run, and its sinks
are split between them by area, so that every local tree is two levels
deep. The hclk tree stays at the west end.

The trunk stages are listed below.

=====  ==============  ===============================  ==========================  ===========
Stage  Cell            Placed at                        Drives                      Wire (um)
=====  ==============  ===============================  ==========================  ===========
1      clkinv_16       core root                        trunk to the band center    about 500
2      clkinv_16       band center, two each way        inner run, outer run        1,380 each
tap    clkbuf_16       on the inner run                 local tree of a segment     --
3      clkinv_16       quarter points, outward          run to the eighth point     690
4      clkinv_16       eighth points, one each way      local tree of a segment     --
=====  ==============  ===============================  ==========================  ===========

Below each tap the local tree is built by clustering, not by the tree
builder. The tree builder splits a tap's area in two at every level, and
took five buffer levels under a tap of 3,000 registers (run S3). Leaf
buffers take groups of up to 32 sinks within a span of 150 um, mid
buffers take up to 16 leaves or gates, and the tap drives up to 12 mid
buffers. Each branch is built with three sets of limits and keeps the one
whose latest sink is earliest. Every clock gate of the core (those that
synthesis infers, section 10.5, and the lanes' own gates) is copied until
each copy drives a compact group of at most 12 registers within 80 um,
and the copies join the tree in place of leaf buffers, so that gated and
free registers sit at the same depth. A gate of 16 registers took about
0.5 ns at the slow corner, the slowest leaf of the tree (layout H6), and
a gate of 12 or fewer takes 0.3 to 0.47 ns, about as long as a leaf
buffer. The gates of single SRAMs stay in front of their macros. The
faster branches are then brought to the latest by delay cells in front of
their tap cell, and a leaf whose registers arrive more than 0.25 ns ahead
of the latest branch gets delay cells at its input.

From release 1.5 the gates of registers that hold in most cycles are moved
up the tree: those of the recursion ring, of the focusing engine's stages
and of the delay writer's hold registers. Their gates are merged by
enable, and each moved gate (sdlclkp_4) drives a compact group of up to
96 registers within 250 um through leaf buffers of its own (up to 24
registers within 120 um each), so that its whole subtree stops while it
is closed. A moved gate is a stage of its own, so it takes the place of a
mid buffer, on a tap cell of its own with at most ten moved gates, and
its branch sheds the leaf gate stage that it had. The port registers of
s_axis and beam stay on free leaves, since they set the spread of the
port registers. A moved gate sees the clock one stage earlier than a leaf
gate, so only a gate whose enable comes from a register through its
fanout tree alone is moved. Delay cells at a leaf stop 0.1 ns short of
the target, because the estimate that places them reads padded leaves
about 0.2 ns below the extraction. A delay cell loads the trunk run less
than the tap that it stands in front of, so the branches are padded a
second time, to the latest of those left without delay cells.

10.2 Insertion budget
---------------------

The latest core sink of release 1.5 (layout L3 of the run log) is a seed
word register of the recursion behind a leaf gate, and a ring register
behind a moved gate is listed beside it. The figures are from the routed
layout's extracted parasitics at the slow corner with the late derate, in
mode hf.

==============================================  ==================  ==========  ==========
Part                                            Cells               Seed word   Ring
==============================================  ==================  ==========  ==========
reference port net and buffer                   clkbuf_8            0.31        0.31
glitch-free mux and core test mux               four nand2_4        0.51        0.51
trunk stages 1 and 2                            two clkinv_16       0.68        0.68
tap delay cell                                  clkbuf_2            --          0.47
inner tap, with the run's wire                  clkbuf_16           0.80        0.33
mid buffer                                      clkbuf_16           0.58        --
leaf gate copy                                  sdlclkp_4           0.49        --
moved gate, then its leaf buffer                sdlclkp_4, clkbuf   --          0.52, 0.37
total                                                               3.37        3.18
==============================================  ==================  ==========  ==========

The moved gate and its leaf buffer take 0.89 ns where a mid buffer and a
leaf gate take 1.07 ns, so the moved branches stand 0.19 ns ahead of the
latest and their taps carry delay cells. The insertion is 3.370 ns in
mode hf and 3.402 ns in mode lf, 0.40 ns under the 3.8 ns limit and over
the plan's 3.3 ns. The tap of the latest sink drives 0.31 pF with 0.48 ns
of slew, and the estimate that set the target fell by 0.1 ns once the
other taps of its run were padded, since a delay cell loads the run less
than a tap. The skew over all core sinks is 0.401 ns, and the port
registers lie within 0.111 ns of their mean. The figures of the earlier
releases follow.

The latest core sink of release 1.4 (layout H7 of the run log) is a
register of lane 1, reached as listed below. The figures are from the
routed layout's extracted parasitics at the slow corner with the late
derate, in mode hf.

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

The insertion is 3.299 ns in mode hf and 3.323 ns in mode lf, 0.48 ns
under the 3.8 ns limit; the plan's 3.3 ns is met in mode hf and missed by
0.023 ns in mode lf. The skew over all core sinks is 0.432 ns, and the
port registers lie within 0.079 ns of their mean. At the fast corner the
insertion is 1.26 to 1.27 ns. The latest sink sits behind a leaf delay
cell: the tree stage places delay cells on the placement estimate, which
reads about 0.2 ns less than the extraction, so a padded leaf can end at
the latest arrival. The figures of the earlier releases follow.

The latest core sink of the closing layout of release 1.0 (run C15) is a
register of lane 0, reached as listed below. The figures are from the
routed layout's extracted parasitics at the slow corner with the late
derate.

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

The insertion is 3.599 ns in mode hf and 3.619 ns in mode lf, which leaves
0.18 ns under the 3.8 ns limit, more than the 0.1 ns kept for a later
ECO. The skew over all core sinks is 0.48 ns, and the port registers lie
within 0.11 ns of their mean. At the fast corner the insertion is 1.37 to
1.38 ns, which sets the hold repair at the inputs (section 11.5). The
routed repair of the final stage (run log, C12 onwards) added about
0.09 ns to the figure of run C9 (3.513 ns), through the repeaters that it
puts on long hops.

The same tree in the layout of release 1.1 (run C19), with the spare
clusters in place, reaches 3.520 ns in mode hf and 3.536 ns in mode lf at
a register of lane 1, 0.26 ns under the limit. Its skew is 0.47 ns, the
port registers lie within 0.04 ns of their mean, and the fast corner
reads 1.37 ns. Each SRAM clock gate is now held in front of its clk0 pin
during placement, and a clock leaf whose registers read more than
0.22 ns of slew at the slow corner after routing is split in two.

The tree of run S3 reached 4.139 ns on the same extraction, with eight
taps behind four stages each, four local levels from the tree builder,
and the faster branches padded to the slowest. The estimate from placed
wires read about 0.2 ns less than the extraction in both runs.

10.3 Tree limits
----------------

The core tree must meet the limits below at the slow corner with the late
derate, in modes hf and lf. Insertion is counted from the reference pins.

======================================================  =========
Limit                                                   Value
======================================================  =========
insertion, reference pin to any core sink               3.8 ns
skew over all core sinks                                0.6 ns
registers on port paths, both long edges, from mean     0.3 ns
======================================================  =========

The clock latency and skew report checks these limits after the tree is
built and after routing.

10.4 Power grid
---------------

Signals are routed on met1 to met4, and met5 carries the power grid alone.
The grid has met1 rails along the cell rows, vertical met4 straps clear of
the macros, and horizontal met5 straps across the whole block. Over the
macros the met5 straps connect to the met4 rings of the macros. The supply
pins of the block are the met5 straps.

The static drop must stay within 3% of the supply on each rail, which is
54 mV of 1.80 V at the typical corner. The drop is computed with the
activity of the sustained HF workload on the final netlist and 3 mW for
each SRAM (27 mW for the nine), fed at the met5 pins. This share is the
block alone, and the drop of the SoC grid up to those pins comes on top.

10.5 Clock gating and power
---------------------------

The power goal is 85 mW on the sustained HF workload at the typical
corner, with each SRAM counted at 3 mW, and from release 1.5 at most
67.5 mW at 10.172 ns. Most registers hold in most
cycles (runs/register_activity.rst), and a register that holds still pays
for its clock pin, which was 95% of the register power of release 1.2.
Every load enable of eight bits or more therefore becomes a clock gate in
synthesis, a sdlclkp_4 whose gate input is the enable and whose test
enable is scan_en. Smaller groups keep their hold multiplexer. The lanes
keep their single gate (section 2.2), because a second gate behind it
made the lane registers the latest sinks of the core by 1 ns.

Synthesis groups the bits of an enable without regard to place. The
clock tree stage copies each gate until every copy drives at most 16
registers within 80 um, puts the copy at the centre of its group, and
splits the group of any gate whose output slew passes 0.25 ns at the slow
corner, so that the clock pins stay within the sign-off slew of 150 ps at
the typical corner. A gate holds its registers exactly where their
multiplexer held them, so no register of the RTL takes another value in
any cycle than it would without the gates.

Each gate's enable must be set up before the gate's clock, which comes
one leaf level ahead of the registers, and two levels ahead for a gate
moved up the tree (section 10.1). The enable paths are timed in modes hf
and lf at the slow and fast corners (``make gate-paths``). In mode shift
scan_en opens every gate, at whatever level it stands.

Release 1.5 takes the power at 10.172 ns from 74.67 mW to the 67.5 mW
goal by the levers below, in the order of the gain that the power table
of release 1.4 (runs/power_table_h7.rst) measured. The table is written
by ``make power-table`` from the project's own power report, by unit and
clock-tree level and for every gate with its share of closed cycles.

===============================  =====================================================  =========================
Lever                            Change                                                 Measured on layout H7
===============================  =====================================================  =========================
gates moved up the tree          the ring's 310 gates and their copies, the focusing    ring gates closed 91%,
                                 stages' and the delay writer's hold gates merged by    7.09 mW of gate and front
                                 enable, each moved gate driving leaf buffers of its    power that could stop
                                 own (section 10.1)
focusing stages on valid bits    the stage registers load only on the valid bit of      583 registers behind no
                                 the element that they take, so that their gates close  gate, 3.51 mW of clock
                                 in the idle cycles of each range cell
fewer delay cells                leaf delay cells stop 0.1 ns short of the target, and  2.98 mW in 592 leaf delay
                                 behind a moved gate they stop with its subtree         cells
===============================  =====================================================  =========================

The multiplier operands of the focusing engine hold in idle cycles with
their stages, and no gate goes on a multiplier input. The tree's trunk,
taps and mid buffers keep their sizes, and the sample input's gates stay
at the leaves, because their enables come from the staging logic rather
than from a register.

11. Timing budget of the strip
==============================

The long paths of the strip set the pipeline. Each budget below is at the
slow corner, from the Liberty tables and the tree budget of section 10.2,
and is derived again from the first placed timing. The budgets are stated
for the 98.304 MHz grade (10.172 ns); at 81.92 MHz each HF budget is
2.035 ns longer, and half that on the half-cycle paths.

11.1 SRAM read
--------------

Read data leaves the macro after the falling edge and is captured at the
next rising edge, which leaves half a period: 5.086 ns in HF and 6.51 ns
in LF. The clock-to-data time of the macro is at most 0.53 ns in the typical view,
0.58 ns with the 10% derate. Less the setup uncertainty of 0.35 ns and
about 0.15 ns of flop setup, about 4.0 ns remain in HF and 5.4 ns in LF.
The macro clock and the capture flop may be up to the skew limit apart,
which still leaves about 3.4 ns for the wire to a capture flop within
150 um. Sign-off's slack check passes every read at 10.172 ns on layout
H7 (run S34).

On the routed layout (run C15, extracted, slow corner) every capture flop
lies within 24 um of its macro pin. The history reads keep 3.79 to
4.41 ns of slack in HF and 4.21 to 4.83 ns in LF, and the tap bank reads
4.51 ns in HF. These figures rest on the typical-only view with its 10%
derate, and are estimates.

11.2 Tap word
-------------

The word of the active bank is registered at the macro and re-registered
once on each side of the strip before it reaches the lanes. Both banks feed
both sides. The plan placed the side registers near the inner lanes, with
every hop at most 1.5 mm. Placement keeps them beside the tap banks
instead, so the hops to the outer lanes are longer. The budget is
therefore restated from the paths of the routed layout, extracted at the
slow corner (run C15 of the run log), as listed below.

=============================  =========  ==========  =============
Hop                            Span (um)  Delay (ns)  Slack HF (ns)
=============================  =========  ==========  =============
side register to lane 0        2,259      3.83        6.85
side register to lane 1        1,322      --          8.34
side register to lane 2        1,282      --          8.46
side register to lane 3        2,145      3.23        7.30
=============================  =========  ==========  =============

A repeated hop of 2.2 mm takes 3.2 to 3.8 ns at this corner, where the
flow puts a repeater at least every 700 um. The restated budget is a hop
of up to 2.5 mm, at most 4.3 ns, against the 8.3 ns that a cycle of
10.172 ns leaves after about 0.35 ns uncertainty, 0.8 ns clock-to-output,
0.15 ns setup and up to 0.6 ns skew, which keeps about 4 ns of margin.
The side registers and the lanes are register to register, so these
figures do not rest on the SRAM view. The bank read that feeds them does,
and is an estimate (section 11.1).

11.3 Accumulate
---------------

The 30-bit complex accumulate with its clear is fixed at one cycle. With
the products and the complex sum registered, the cycle holds one 30-bit
adder and the clear mux. A ripple-carry adder of 30 bits would not fit,
since a full adder takes about 1.2 ns at this corner. A prefix adder takes
about 2.5 to 3 ns. With the clear mux the path uses about 3.5 ns of the
8.9 ns left at 10.172 ns after clock-to-output (0.8 ns), setup (0.15 ns)
and uncertainty. Each accumulator has its own copy of the clear register,
so that the clear reaches 30 operands and not 60.

11.4 Beam output
----------------

The beam outputs keep 10.172 - 0.35 - 4.9 = 4.92 ns for insertion and
clock-to-pin in HF, and 13.020 - 0.35 - 5.2 = 7.47 ns in LF. At the
3.8 ns insertion limit that leaves 1.12 ns of clock-to-pin in HF, which
is why the plan asks for 3.3 ns of insertion at most. The output
registers sit next to their pins and use about 1.2 ns (clock-to-output
0.8 ns and an output buffer 0.25 ns, with derate). On layout H7 they
launch 2.96 to 3.06 ns after the reference edge and keep 0.678 ns of
slack at least (s_axis_tready). s_axis_tready has the same budget at the
north edge.

11.5 Sample input
-----------------

Input data may arrive 5.5 ns (HF) or 6.8 ns (LF) after the reference edge,
and is captured one period later, after the early insertion of about
3.19 ns. Less uncertainty and setup, that leaves
10.172 - 5.5 - 0.35 + 3.19 - 0.15 = 7.36 ns in HF and
13.020 - 6.8 - 0.35 + 3.19 - 0.15 = 8.91 ns in LF from pin to register. For
hold at the fast corner, the data must arrive after the late insertion of
about 1.47 ns plus 0.05 ns uncertainty, and the input minimum delay is 0.
Each input therefore needs about 1.6 ns of delay cells at the fast corner
(four dlygate4sd3_1), which take about 4.9 ns at the slow corner and fit
inside the setup window. The input registers sit next to their pins.
beam_ready has the same need at the south edge.

11.6 Summary
------------

The budgets above are summed up below.

=======================================  ==================  ==============================================
Path                                     Available (ns)      Planned use
=======================================  ==================  ==============================================
SRAM read, falling edge to capture flop  4.0 HF, 5.4 LF      capture flop within 150 um of the macro
tap word, each hop                       8.3                 one register on each side, hops up to 2.5 mm
30-bit accumulate with clear             8.9                 registered products, prefix adder
beam output, insertion and clock to pin  4.92 HF, 7.47 LF    output registers next to their pins
sample input, pin to register            7.36 HF, 8.91 LF    input registers next to their pins, delay cells
=======================================  ==================  ==============================================


After these, the paths to watch are the 32-bit state update of the
recursion, which is also one cycle, and the half-cycle paths of the
synchronizers in the clock mux (section 7.2). At 10.172 ns the state
update of release 1.3 missed by 1.54 ns, because its advance and seed
selects came from the sweep state through a broadcast to every adder
operand. Release 1.4 registers the selects a cycle ahead, one copy per
field group (section 5.3).

12. Size and LANES
==================

The cell estimate by unit, at LANES = 4 and before repair buffers, is
given below. The recursion is large because of its state, since 32 element
states of 155 bits are 4,960 flip-flops before its adders. The output FIFO
holds 32 words of 34 bits.

=====================================  ===========
Unit                                   Cells
=====================================  ===========
mac_lane, four of about 2,800          11,200
focus_engine                           7,000
focus_recursion                        6,000
mf_sequencer and sample_in             2,500
delay_writer                           1,500
beam_out                               1,600
ahb_regs, cdc and core_regs            3,000
clock_root and wrappers                300
total                                  33,100
=====================================  ===========

Repair buffers, the clock tree and scan bring this to about 38,000, near
the planned 40,000.

LANES sets the size more than any other choice. LANES = 4 is built unless
the first cell count shows that LANES = 2 comes nearer the planned size.
The RTL accepts LANES = 2, with 28 taps per code in HF and 60 in LF, two
history banks and the same 448 and 960 cycle schedules, but only one value
is built. LANES = 3 is rejected at elaboration, because three lanes that
share one tap read cannot divide the 16 channels.

The first synthesis at LANES = 4 (commit 96034fa) gave 34,433 cells, of
which 10,417 are flip-flops and 8 buffers. The four lanes take 1,895 to
2,097 cells each (7,864 together), fewer than estimated, and the focusing
recursion more. After placement, with repair buffers and scan flops, the
block holds 42,619 cells besides taps (run P10). LANES = 2 would remove
about 3,900 cells and land near 30,500, so LANES = 4 comes nearer the
planned 40,000, and the design is built with LANES = 4.

13. RTL freeze
==============

The RTL was frozen at commit df14c78, after the first complete sign-off
run (S3 of the run log). The freeze fixes the outline that the 45% starting
utilization gave (section 9.1). The die and core are listed below.

=====  ======================  ==============
Box    Size (um)               Aspect
=====  ======================  ==============
die    5,545.30 x 1,131.52     4.90
core   5,519.54 x 1,104.32     5.00
=====  ======================  ==============

The core sits 12.88 um inside the die on the west and east and 13.60 um on
the south and north. Later changes to the RTL need a reason from a report,
a review or a failing test.

Release 1.1 changes the RTL once, to add the revision field of ID
(section 14.4). The outline of release 1.0 is kept as it stands, since
chip integration has placed the block, so the floorplan no longer derives
the core from the cell area but takes the size above.

14. Spare cells and metal changes
=================================

Release 1.1 carries spare cells and a revision field that a change of the
metal layers alone can use, so that a late fix needs no new base layers.
A metal-only change connects spare cells and existing nets, and leaves
every cell where it stands.

14.1 Spare mix
--------------

A late fix most likely touches the control units, the register file and
the sequencers, or an enable or a mux of the datapath. Each cluster holds
the cells below, chosen for those fixes: a register with and without
reset, a clock gate for a new register group, a mux, the two-input gates
and the and-or and or-and gates that carry most control logic, an xor for
a parity or a compare, and inverters and buffers of two drives to repair
polarity and long wires. The a22o is the most common gate of the
datapath.

====================  =====  ==========  ==========================================
Cell                  Count  Area (um2)  Use
====================  =====  ==========  ==========================================
sdfrtp_1              1      31.28       register with asynchronous reset
sdfxtp_1              1      26.28       register without reset
sdlclkp_1             1      18.77       clock gate with test enable
mux2_1                1      11.26       select
a22o_1                1      8.76        datapath mux term
xor2_1                1      8.76        parity, compare
nand2_1, nor2_1       2, 2   15.01       decode
a21oi_1, o21ai_1      1, 1   10.01       and-or and or-and terms
inv_2, inv_4          1, 1   10.01       polarity
buf_2, buf_4          1, 1   12.51       repeaters
conb_1                1      3.75        tie of the cluster
====================  =====  ==========  ==========================================

A cluster is 16 spare cells and its tie, 156.4 um2 in two rows. The 59
clusters hold 944 spare cells and 59 ties, 9,228 um2 in all, which is
1.7% of the 540,600 um2 of standard cells of release 1.0 (taps, fill and
decap aside). The count follows from the reach below, not from the logic
area, because the strip is 5.5 mm long. A larger cluster would put more
cells where few fixes land, and a smaller one would leave a fix of more
than a few gates without a register or a clock gate at hand.

14.2 Placement
--------------

The clusters are placed by script with the power grid, before global
placement, and are fixed. Every standard cell must lie within 300 um
(Manhattan) of a cluster, counted from the cell's center to the nearest
edge of the cluster. The script samples every other row each 20 um and
covers every sample within 280 um, which keeps 20 um for rows between the
samples, so that the rule holds wherever placement puts a cell. The
floorplan check holds the rule on the routed layout, and fails with one
cluster left out.

No cluster stands in the band center (x 2,450 to 2,850 um) or over
lane 1 (x 1,480 to 1,600 um, north half of the band), where global
routing of release 1.0 overflowed, nor within 60 um of a pin, where the
port buffers and the bus regions go, nor at the clock root.

14.3 Ties and test
------------------

Each cluster has its own tie cell, with a free site on each side for the
nitride poly cut rule. Its LO output holds every input of the registers
and the clock gate, clock and reset included, so that the clock tree
carries no spare load. Its HI output holds every gate input. Outputs are
left open. No stage may move, resize, buffer or remove a spare or touch
its tie nets, and the floorplan check compares every spare of the routed
layout with the cluster map written at placement.

The spare registers are not stitched into the scan chains. A spare
register put to use by a metal change is therefore neither controlled nor
observed by scan, and the faults of its logic add to the untested ones,
unless the same change also breaks a chain and routes it through the
register's SCD pin, with SCE joined to scan_en. Release 1.2 does so for
each register it uses (section 14.6).

14.4 Revision field
-------------------

ID[7:0] is the revision field (interface specification, section 3.6). Its
value is a named constant of module id_revision, whose eight bits each
come from a conb_1 of their own. Synthesis keeps the eight cells, and the
layout keeps them where placement put them. A bit is 1 when the read
logic is wired to the cell's HI output and 0 when it is wired to LO, so
that one metal connection flips it. Release 1.1 reads revision 0x01 and
release 1.2 reads 0x02.

14.5 Metal-only changes
-----------------------

A metal-only change is given as a list of netlist edits against named
spare cells, revision ties and nets. The ECO stage applies it to the
routed and filled layout, routes the touched nets again, extracts the
parasitics and writes the database, netlist and GDS. It stops if any
cell was added, removed, moved or resized, fill, taps, decap and antenna
diodes included, or if the router or the antenna check reports a
violation, since no diode can be added.

Before the stage writes anything, it checks every touched net at the slow
and fast corners, each in a session of its own, in modes hf, lf and
shift, on parasitics that it extracts from the edited layout. Slew must
stay within 0.75 ns and the Liberty limit, the driver's load within its
maximum capacitance, and the setup and hold slack of every path through
the net must not be negative. The check stopped trial T1, whose three
lengthened nets reached 1.45 to 1.58 ns of slew at ss. Its extraction
reads about 11% more wire capacitance than sign-off's, so it errs on the
safe side.

A change is proven metal-only by comparing the base layers of its GDS
with those of the released GDS, shape by shape: every layer below mcon,
from the wells and diffusion to li1. The change is then proven equal to
the RTL changed the same way, and signed off on timing, electrical rules,
clocks, LVS and DRC.

14.6 Release 1.2 change
-----------------------

Release 1.2 adds STATUS.SWITCH_DONE and IRQ_ENABLE[3] (interface
specification, sections 3.2 and 3.5) and sets the revision to 0x02, in
metal alone on the layout of release 1.1. Its edit list is
eco/release_1_2.eco. The change needs three registers, which are the
sdfrtp of three clusters, because each cluster holds one register with a
reset. The table below lists them.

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
recovery path has the least slack of any hresetn path. Chain 0 grows from
1,303 to 1,306 registers. The registers' output nets carry the names of
the RTL registers (u_ahb_regs.switching_q, u_ahb_regs.switch_done and
u_ahb_regs.irq_enable[3]), by which sign-off pairs the netlist with the
RTL. With names of the edit list's own, the RTL check of run S21 paired
none of the three and failed.

The read paths of the AHB outputs hold the least setup slack of release
1.1. Its worst path reads STATUS.SWITCHING into ahb_hrdata[1], from the
synchronized mux enables, which cross the strip from the clock root at x
2,646 um to the read logic near x 440 um. The switching net itself, an
o31a_4 at x 666 um, lies on that path. A draft that sampled it (run D1,
eco/draft_switching_tap.eco) left the path at -0.023 ns in the ECO check,
against +0.156 ns before the change (run M0), and the check stopped it.
The change therefore rebuilds SWITCHING in cluster 16,
where the two enables and the live select pass on repeaters with drive to
spare, and sends it to the register in cluster 9 on a spare buf_4. The
read terms join the read paths of bits 3 and 6, which have about a
nanosecond more slack, at the gates that take the ID term of the same
bit: _18453_ for bit 3 and _18479_ for bit 6. The revision ties of those
bits move into the new and-or terms, so that the revision field keeps
every bit. The interrupt term joins the interrupt register's input at
_35452_, where the path has over 16 ns.

The bus write data reach the new registers from the pins with a minimum
input delay of 0 ns, while the registers are clocked about 1.2 ns after
the pin at the fast corner, so each write data bit needs that much delay.
The spare mix has no delay cell, so spare gates serve as delay lines, with
the idle inputs of each gate tied so that it passes its input: 18 stages
in clusters 3, 9 and 7 for HWDATA[3], and 18 in clusters 6 and 5 for
HWDATA[6]. A first form of the HWDATA[3] line, without the three stages
of cluster 9 (eco/draft_first_form.eco), met hold by only 0.023 ns at
the fast corner in sign-off (run S21), which applies a 5% early derate
that the stage's check leaves out.

Every long net that the change creates is driven by a spare buffer or
inverter, and most inputs come from nets with drive to spare. The
exceptions, which the check holds within the slew limit, are of two
kinds. Four inputs have no strong tap: HWDATA[3] has none inside the
block but its input buffer, a dlygate4sd1_1 (net1013), and word bit 1
(net10139, inv_1), the IRQ_ENABLE write enable (_14790_, inv_1) and the
sticky-2 interrupt term (_00883_, nand2_1) exist only on weak drivers.
Cluster 7, the nearest to the AHB logic, is 228 um away, so a spare
buffer cannot shorten these nets. The scan paths out of spare_7_sdfrtp
and spare_9_sdfrtp, about 220 um each, leave from the registers
themselves (0.626 and 0.586 ns of slew at ss). Cluster 7 has no gate
left for a buffer; cluster 9 has two free inverters that a later change
could put in front of its scan path. The table below gives the ECO
check's figures on the nets that the change loads or rewires (runs M0 and
M1, slow corner, mode hf, stage extraction).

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
buf_4 net that carries SWITCHING from cluster 16 to cluster 9, and its
tightest hold is +0.293 ns at the fast corner, at the end of the
HWDATA[6] delay line. The spare map after the change is in the
integration notes, section 9.

15. Targets
===========

The targets of the block are listed below, each with its limit and the
section that gives or derives it.

======================================  ========================================  ========================
Target                                  Limit                                     Given in
======================================  ========================================  ========================
power, sustained HF workload, tt        85 mW at most at either grade, 67.5 mW    section 10.5,
                                        at most at 10.172 ns from release 1.5,    sign-off limits
                                        with 3 mW for each SRAM
setup slack, every mode and corner      0 ns or more, with ref_hf at 10.172 ns    sections 7.1, 7.6
                                        and at 12.207 ns
hold slack, every mode, ss, tt and ff   0 ns or more                              section 7.6
slew, capacitance, fanout               0.75 ns slew, capacitance and fanout      sign-off limits
                                        within the kit's limits
clock-pin slew at tt                    150 ps at most                            section 10.5
clock periods                           ref_hf 10.172 ns, ref_lf 13.020 ns,       section 7.1
                                        hclk 20.0 ns, scan_clk 40.0 ns
port budgets, s_axis_* and beam_*       5.5 / 6.8 ns for s_axis_* inputs,         section 7.7
                                        4.9 / 5.2 ns for the rest (hf / lf),
                                        from the reference pin
AHB and hresetn budgets                 11.0 ns in, 10.0 ns out, from the hclk    section 7.7
                                        pin
crossing bounds                         12.0 ns at most                           section 7.6
core insertion, hf and lf               3.8 ns at most, 3.3 ns planned            sections 10.3, 11.4
core skew, hf and lf                    0.6 ns at most                            section 10.3
port registers from their mean          0.3 ns at most                            section 10.3
port registers in mode shift            1.2 ns at most from their mean, every     section 7.4
                                        corner
outline                                 5:1, long edges north and south           section 9.1
die area                                6,274,700 um2 at most                     section 13
starting utilization                    45%                                       section 9.1
routing layers                          signals on met1 to met4, met5 for the     section 10.4
                                        grid alone
static IR drop per rail                 3% at most, 3 mW for each SRAM            section 10.4
DRC, LVS, antennas                      clean                                     sign-off limits
MAC cycles per period                   448 at most in HF, 960 at most in LF      section 2.2
cells                                   80,000 at most, about 40,000 planned      section 12,
                                                                                  sign-off limits
spare cells                             every cell within 300 um of a cluster     section 14.2
ID                                      0x554D_0102                               interface specification,
                                                                                  section 3.6
switch test, 20 switches each way       no high or low time under half a          section 7.2
                                        period of ref_hf, 6.1035 ns at
                                        81.92 MHz and 5.086 ns at 98.304 MHz
======================================  ========================================  ========================
