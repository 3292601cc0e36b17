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

This document describes release 1.7, whose layout is N4. The ports and
registers are given in the interface specification, the measured figures
of N4 in the integration notes, and earlier releases in the release
history. Each figure of the layout names its run, as listed in the run
log. Power and every path through an SRAM rest on the assumed SRAM power
or the typical-only SRAM views, and are estimates.

2. Data flow
============

2.1 Units
---------

The pipeline is made of the units below. All of them except ahb_regs run
on the core clock.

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
period issues 4 x 2 x T taps, which is 448 cycles in HF and 960 in LF.

The 64 cycles left in each period take the history writes, the lane
pipeline drain and the start of the next period. The lanes' clock gates
are closed outside the issue cycles and their drain, and each SRAM bank is
clocked only in cycles that access it.

After the last accumulation of the period the 32 filter outputs are
written into the delay line, and the focusing engine forms the period's
range cell in 32 element cycles, code 0 first and channel 0 to 15 within
each code. The four beam words then go into the output FIFO.

2.3 History
-----------

Each history bank holds four channels. Channel slot s of bank k keeps its
last 128 samples in words s x 128 to s x 128 + 127, so the address wraps
without arithmetic. At most 120 are read. A word holds I in bits [11:0]
and Q in [23:12].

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
cleared, and a reset that meets no transfer changes none of their words
(interface specification, section 5.4). The recursion state of both codes
is cleared and marked invalid.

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
cannot overflow, since 120 x 2 x 2^11 x 2^9 is less than 2^29.

4.2 Delay-line scaling
----------------------

With s = SCALE.SHIFT, each filter output is written into the delay line
as::

    d = sat16(y)                           when s = 0
    d = sat16(floor((y + 2^(s-1)) / 2^s))  when s > 0

for I and Q separately. This is a right shift with rounding half up.
SCALE is read as each filter output is written, so a write while running
can change the shift within a range cell.

4.3 Interpolation
-----------------

An element's delay state D is a 32-bit unsigned number in units of 2^-27
sample. Its integer part i = D[31:27] and fraction f = D[26:19] (8 bits)
give the delay. For range cell n the engine reads x0 = d[n - i] and
x1 = d[n - i - 1] of the element's stream, with sample indexes taken modulo
32 within the delay line, and forms::

    vi = x0i + floor((x1i - x0i) * f / 256)
    vq = x0q + floor((x1q - x0q) * f / 256)

A delay of 31 samples or more reads a slot that has already been
rewritten, so the seeds must keep i at 30 or less.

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
active flag is set and whose code is valid (section 5). The beam word is
sat16 of each sum, with I in bits [15:0] and Q in [31:16]. Side 0 has
channels 0 to 7 and side 1 channels 8 to 15. A beam with no active element
is zero.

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

For sample n, each code c takes one of the steps below before its beams
are formed, with the ping start flags read from the set's channel-0 beat.
SEGMENT_CELLS is read at the start of each set's period, for the steps of
both codes.

=======================================================  ============================================
Condition                                                Step
=======================================================  ============================================
the set carries a ping start of code c                   valid = 1, g = 0, m = 0, seed every element from segment 0
valid, g < 3 and m + 1 = SEGMENT_CELLS (mod 2^16)        g = g + 1, m = 0, seed every element from segment g
valid otherwise                                          m = m + 1 (mod 2^16) and advance every element
not valid                                                no step, and the code's beams are zero
=======================================================  ============================================

Advancing an element sets D = D + sext32(D1) and D1 = D1 + sext24(D2),
both from the values before the step and both modulo their width, and the
same for P, P1 and P2. The state used for
range cell n is the one after the step.

The 32 element states turn past one update point, which adds, seeds or
passes each state as it goes by. The advance and seed selects are
registered a cycle ahead from the next state of the sweep, the pass and
the code steps, so that no select reaches the adders through the sweep
logic. The advance select has one copy for the delay words and one for
the phase words, and the seed select has a third copy for the remaining
fields. An assertion checks in every cycle that each copy equals the
select it stands for.

The ring's turn enable (ring_turn) is registered a cycle ahead in the same
way, because the ring's clock gates stand high in the clock tree and see
the clock early (section 10.1). An assertion checks that it equals the
turn in every cycle. The update selects are high in only 32 of the 64
turns of a range cell and cannot stand in for it.

Each code keeps its own state and segment, because the two pings in the
water are at different ranges. The ping code is carried in the sample
input, so a core reset between pings leaves no doubt about the code of a
later ping start.

6. Tap banks and swaps
======================

The lanes read the active bank (CORE_STATUS.ACTIVE_BANK) and the host
writes the other one. A bank holds both codes, at word {code, tap[6:0]}.
A swap request names a code. While the pipeline runs it waits, and the
banks change before the filtering of the first set whose period starts
after the request and whose channel-0 beat carries a ping start of that
code, a set already waiting included, so the ping still in the water keeps
its taps until its own next ping start. The loading bank must carry the
other code's taps unchanged, so changing both codes takes two swaps. While
the pipeline is idle a swap takes effect at once, which is how both banks
are loaded before a survey. A request that still waits when the pipeline
becomes idle takes effect then, so that the end of a survey leg never
leaves a swap pending.

7. Clocks, modes and resets
===========================

7.1 Clocks
----------

The core clock is one of two references, chosen by the survey mode. ref_hf
is 512 times the HF sample rate and ref_lf 1,024 times the LF sample rate
of 75 kS/s. The block is timed for the 98.304 MHz HF grade (192 kS/s) and
also runs at the 81.92 MHz grade (160 kS/s), where ref_hf and core_hf have
a period of 12.207 ns. The references run continuously and are
asynchronous to each other and to hclk. The clocks are listed below at the
98.304 MHz grade.

========  ===========  =========  ============================================
Clock     Period (ns)  Source     Drives
========  ===========  =========  ============================================
ref_hf    10.172       north pin  clock mux and its hf synchronizer
ref_lf    13.020       north pin  clock mux and its lf synchronizer
core_hf   10.172       clock mux  core registers and macros in mode hf
core_lf   13.020       clock mux  core registers and macros in mode lf
hclk      20.000       west pin   AHB slave, live clock select, CDC hclk side
scan_clk  40.000       east pin   every domain root in mode shift
========  ===========  =========  ============================================

7.2 Glitch-free clock mux
-------------------------

The core root is a glitch-free mux of the two references, followed by the
core test mux. Each source's enable passes a two-stage synchronizer
clocked by a branch of that source, rising edge first and falling edge
second. An enable therefore changes only while its clock is low. The sides
are cross-coupled, and one enable is requested only while the other is
off. On a switch the old enable falls first, the core clock stays low
until the new side has seen it off, and the new enable rises while the new
clock is low.

The mux is a NAND pair, NAND(NAND(ref_hf, en_hf), NAND(ref_lf, en_lf)),
and the core test mux a second NAND pair that passes scan_clk when
test_mode is 1. Both are kit cells instantiated by name in wrapper
modules, as is the falling-edge stage of each synchronizer (dfrtn_1 with
its reset tied off), because synthesis would build a falling-edge flop
without a reset from an inverter on the clock. The synchronizers have no
reset, so that no reset can change an enable while its clock is high.
Both resets together clear the live select, and the enables follow it
through the handshake (section 7.5). The falling-edge stage and the
enables at the NAND pair are half-cycle paths (5.086 ns at 10.172 ns),
checked as clock gating checks, and the four synchronizer flops are held
beside the NAND pair.

The root's high and low times differ from half a period by the
difference of the rise and fall delays from the reference pin to the mux
output. Each reference enters through a clkbuf_8 30 um below its pin,
which passes a falling edge about 8 ps later than a rising one at ss,
and the two NAND stages take that back. The tree stage makes the three
NANDs of the mux and the output NAND of the test mux nand2_8 and the test
mux's functional NAND nand2_4, and sets these cells, the functional NANDs
of both branch test muxes and the two reference buffers at fixed places,
so that every layout has the same wires on this path.

No high or low time at the core root may be shorter than half a period of
ref_hf, which is 5.086 ns at 98.304 MHz and 6.1035 ns at 81.92 MHz. The
switch test checks this on the netlist with at least twenty switches each
way at random phase between running sources, at the root and at registers
at both ends of the strip (integration notes, section 8).

7.3 Live clock select
---------------------

The mux select is the live clock select, a register on hclk kept apart
from the other hclk registers. It is reset only at power-on (section 7.5),
MODE writes are held in wait states until its reset synchronizer releases,
and it changes only when a MODE write is accepted (interface
specification, section 3.5). The core reads it through a two-stage
synchronizer, with no handshake, because the select changes only while the
pipeline is idle.

7.4 Test clocking
-----------------

A test mux sits at each clock domain root, which are the core root after
the glitch-free mux, the hclk root and the two reference branches of the
mux synchronizers. With test_mode at 1 every root carries scan_clk and
every reset synchronizer is bypassed, so that chain data never resets a
domain. The bypass is a mux2_2 on each of the three synchronizer outputs,
put in by the scan stage. scan_en opens every clock gate through its test
enable.

In mode shift the port registers must see scan_clk within 1.2 ns of their
mean at every corner, although scan_clk crosses up to 5.5 mm from the east
edge to the roots. At the slow corner in mode shift the flow therefore
adds delay cells on the scan leg alone of each earlier test mux, until the
mean arrival of the port registers behind it (the synchronizers, for a
reference branch) is within 0.05 ns of the latest root's. Shift hold is
repaired afterwards at both corners (integration notes, section 4.3).

7.5 Resets
----------

The resets are listed below. Their effect on registers and ports is given
in the interface specification, section 5.

==========================  =================  =================  ========================================
Reset                       Domain             Assertion          Release
==========================  =================  =================  ========================================
rst_n                       core               asynchronous       two-stage synchronizer on the core clock
hresetn                     hclk               asynchronous       direct, timed like the AHB inputs
rst_n and hresetn together  live clock select  asynchronous       own synchronizer on hclk
==========================  =================  =================  ========================================

Both resets together clear only the live select, and the mux enables
follow it through the handshake, so the core clock switches to ref_hf
without a short pulse. The resets must be held together for 40 ns
(interface specification, section 5.3).

hresetn is used without a synchronizer, because one would lose a transfer
in the first cycle after the release. Its recovery and removal are timed
instead. Each reset is also synchronized into the other domain, so that
either clears both halves of every hclk/core handshake.

7.6 Modes and constraints
-------------------------

The block is closed in the three modes listed below, each with its own
SDC. Both references are defined in both functional modes, because each
clocks its own side of the mux.

=====  ==============================  ====================================================
Mode   Clocks                          Case analysis
=====  ==============================  ====================================================
hf     ref_hf, ref_lf, core_hf, hclk   mux select on ref_hf, test_mode 0, scan_en 0
lf     ref_hf, ref_lf, core_lf, hclk   mux select on ref_lf, test_mode 0, scan_en 0
shift  scan_clk                        test_mode 1, scan_en 1, rst_n and hresetn held at 1
=====  ==============================  ====================================================

Synthesis and the layout flow read one implementation SDC that merges
modes hf and lf. core_hf and core_lf are generated at the mux output and
declared logically exclusive with each other and each with the other
mode's reference, but crosstalk between them is still analyzed. They are
created when the SDC is read again after the tree, because the tree
builder cannot work on a pin with two generated clocks. Until then the
references clock the core as an exclusive group.

Setup and hold are checked at ss, tt and ff in all three modes, and the
flow closes setup at ss and hold at ss and ff. Uncertainty is 0.35 ns for
setup and 0.05 ns for hold on every clock. Cells and nets carry 5% early
and late derates, and the macros 10%. Every net must keep its slew within
0.75 ns.

Every crossing between asynchronous clocks, and rst_n, ends on a
synchronizer or a handshake register. Each such path gets a maximum delay
that ignores clock latency, and no hold check. The mode SDCs use no clock
group and no whole-clock false path, and each exception carries its reason
in the SDC. The bounds are listed below. They are the same at both grades
and within the 12.0 ns of the sign-off limits. The hresetn bound names the
port and takes precedence over the bound from hclk to the core.

=======================================  =======  ================================================
Paths                                    Bound    Reason
=======================================  =======  ================================================
hclk to the core, data and requests      10.0 ns  held data settles before its request is seen,
                                                  within one core period at 10.172 ns
core to hclk, acknowledge, data, sticky  10.0 ns  the same, in the other direction
hclk to the mux synchronizers and back   10.0 ns  live select and power-on reset in, mux enables
                                                  back for STATUS.SWITCHING
ref_hf to ref_lf, each way               10.0 ns  each mux enable into the other synchronizer
hresetn into the bus reset synchronizer  12.0 ns  its 11.0 ns input budget exceeds 10.0 ns, and no
                                                  data is held behind a reset release
rst_n into the reset synchronizers       12.0 ns  asynchronous reset, no data held behind it
=======================================  =======  ================================================

7.7 Port budgets
----------------

The port budgets are the neighbors' own path delays, listed below, and are
the same at both grades. The sample input and beam output budgets include
the core insertion limit, and the block's own hclk insertion adds to the
AHB output paths and input hold checks. In mode shift the tester times
scan_in, s_axis_*, beam_ready, the AHB inputs other than hresetn and every
output. Every input is driven by a sky130_fd_sc_hd__buf_4 and every output
loaded with 10 fF.

=========================  ======  ===================  ===============  ===============
Ports                      Mode    Counted from         Input, min, max  Output, min, max
=========================  ======  ===================  ===============  ===============
s_axis_*                   hf      ref_hf pin           0.0, 5.5 ns      0.0, 4.9 ns
s_axis_*                   lf      ref_lf pin           0.0, 6.8 ns      0.0, 5.2 ns
beam_*                     hf      ref_hf pin           0.0, 4.9 ns      0.0, 4.9 ns
beam_*                     lf      ref_lf pin           0.0, 5.2 ns      0.0, 5.2 ns
ahb_*, hresetn             hf, lf  hclk pin             0.0, 11.0 ns     0.0, 10.0 ns
every port timed in shift  shift   mean scan_clk        0.0, 10.0 ns     0.0, 10.0 ns
                                   arrival
=========================  ======  ===================  ===============  ===============

8. Memories
===========

8.1 Macros
----------

The nine SRAM macros, listed below, each stand behind a wrapper module
(sram_512x32 or sram_256x32) whose macro instance is u_macro. The 512x32
macro is sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.54 um) and the
256x32 macro sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.5 um).

=============================  ======  =============================================
Instance                       Macro   Contents
=============================  ======  =============================================
g_history[0] to [3].u_history  512x32  history, section 2.3
u_taps0, u_taps1               256x32  tap banks, section 6
u_delay_even, u_delay_odd      512x32  delay line, section 2.4
u_seeds                        256x32  seeds, interface specification, section 3.4
=============================  ======  =============================================

8.2 Ports and read timing
-------------------------

Only port 0 is used. Port 1 is tied inactive (csb1 high, clk1 and addr1
low). Each wrapper gates its macro clock with the chip select through a
clock gate, held just outside the halo in front of the clk0 pin.

A request registered at rising edge E0 is sampled by the macro at E1, and
the macro drives the read data after the falling edge that follows. The
wrapper registers the data at E2 and holds it until the next read is
captured. The capture flops must lie within 150 um of the data pins, and
placement locks them in the first two rows in front of those pins.

8.3 Views and derate
--------------------

The macros have typical Liberty views only. Every macro timing arc is
therefore derated by 10% at all corners, and every figure through a macro
is an estimate. The views put a 0.04 ns slew limit on the address and mask
pins that no kit cell meets. The flow repairs against a run-time copy of
the views without that limit, and those pins are held to 0.75 ns instead.

9. Floorplan
============

9.1 Outline and core size
-------------------------

The block is a strip with an aspect ratio of 5:1, whose long edges face
the front end to the north and the image line buffer to the south. The
starting utilization is 45%, counting standard cells, taps and macros over
the core area. The macros take
6 x 683.1 x 416.54 + 3 x 479.78 x 397.5 um2 = 2.28 mm2, and the planned
40,000 cells about 0.49 mm2 at 12.2 um2 each, taps included. At 45% the
core needs (2.28 + 0.49) / 0.45 = 6.15 mm2, about 5,540 x 1,110 um at 5:1,
which holds two macro rows of 416.54 um and a logic band of about 270 um.
The frozen core (section 13) leaves a band of 271.24 um. The floorplan
check holds its utilization with taps within two points of 45%, and the
netlist of N4 fills it to 44.18% (floorplan report of N4).

9.2 Macro rows
--------------

The macros sit in two rows that face the central band. They are listed
below from west to east with their lower-left x on N4 (macro report).

=====  ===========================================================  ======  ============
Row    Macros, west to east, x (um)                                 Orient  Port 0 faces
=====  ===========================================================  ======  ============
north  H0 274.62, H1 1,218.54, T0 2,162.46, T1 2,903.06,            R0      south
       H2 3,643.66, H3 4,587.58
south  S 1,218.54, D_even 1,959.14, D_odd 2,903.06                  MX      north
=====  ===========================================================  ======  ============

Hk is history bank k, T the tap banks, S the seeds table and D the delay
banks. The clock root and the sample input registers stand between the tap
banks, each lane below its history bank, and the beam output between the
delay banks.

Macros sit flush with the core edge, since a row piece with less than
14 um free gets no taps and rows beside a macro would have to be at least
seven, narrowing the band by 38 um. Both rows use one channel width, the
free width of the fuller north row spread over its seven gaps, ends
included, and rounded down to the site grid. That is
(5,519.54 - 3,691.96) / 7 = 261.08 um, rounded to 260.82 um. The middle
channel of each row is centered on the core, and no channel may be
narrower than 60 um. Port 0 control and upper address pins lie on each
macro's west edge, and the other port 0 pins on the edge that faces the
band. Port 1 pins lie on the east edge and on both long edges.

9.3 Die margin and port 1 ties
------------------------------

The die extends at least 12 um beyond the core on every side. Because the
macros are flush with the core edge, 24 port 1 pins face the boundary
(clk1, addr1[0] and addr1[1] of each 512x32 macro, clk1 and addr1[0] of
each 256x32 macro) and are reached along the margin, where 12 um gives
about 17 met3 tracks at 0.68 um.

Each of the 96 port 1 pins gets a tie cell of its own, to keep the tie
nets within the slew limit. It is placed by script before global placement
in the nearest free row within 150 um, two rows clear of the macro halo
and 15 um aside of the pin, and fixed with a free site on each side until
fill. A pin on the outer edge is reached from the channel at the macro's
corner. The floorplan check holds every port 1 pin within 160 um of its
tie cell. Every other constant input gets a tie cell at the load.

9.4 Pins
--------

The 187 pins are placed by script on the edges listed below, on met2 to
the north and south and on met3 to the west and east. The north and south
groups sit in the middle channel of their row, 20 um clear of the macros,
which is x 2,662.24 to 2,883.06 um.

=====  ================================================  =====  ========================
Edge   Ports                                             Count  Place
=====  ================================================  =====  ========================
north  s_axis_*, ref_hf, ref_lf, rst_n                   43     between T0 and T1
south  beam_*                                            36     between D_even and D_odd
west   hclk, hresetn, ahb_*                              89     along the edge
east   scan_clk, scan_en, test_mode, scan_in, scan_out   19     along the edge
=====  ================================================  =====  ========================

10. Clock tree and power
========================

10.1 Core tree
--------------

The core root sits between the tap banks, in a region centred 60 um
inside the core's north edge, whose upper rows hold the reference path at
fixed places (section 7.2), and each reference passes a clkbuf_8 placed
30 um below its pin. A
designed trunk of clkinv_16 stages on met3 and met4, at double width and
spacing, runs to the band, which is cut into eight segments of 690 um. The
outer segments have a run of their own, so that the inner taps' load does
not slow them. The stages are listed below, with the reach of each run on
N4 (tree stage report).

=====  =========  ===========================  ==========================  ============
Stage  Cell       Placed at                    Drives                      Reach (um)
=====  =========  ===========================  ==========================  ============
1      clkinv_16  core root                    trunk to the band center    500
2      clkinv_16  band center, two each way    inner run, outer run        1,020, 1,360
tap    clkbuf_16  segment centers, inner run   local tree of a segment     --
3      clkinv_16  quarter points               run to the eighth point     690
4      clkinv_16  eighth points, one each way  local tree of a segment     --
=====  =========  ===========================  ==========================  ============

A segment with more than 120 sinks gets further tap cells of its own kind
on its run, with its sinks split between them by area, so that every local
tree is two levels deep. Local trees are built by clustering, with groups
halved across their longer side until each fits its limits, once with each
set of limits below, and the set whose latest sink is earliest is kept. A
span is the width plus the height of a group. A leaf of up to 16 sinks is
a clkbuf_8, and every other buffer a clkbuf_16.

===  =================  ================  =================  ==============
Set  Leaf, sinks, span  Mid, items, span  Upper levels       Buffers on tap
===  =================  ================  =================  ==============
1    32, 150 um         16, 300 um        8, 800 um, then 8  6
2    32, 150 um         16, 300 um        8, 800 um, then 8  12
3    40, 180 um         16, 500 um        8                  12
===  =================  ================  =================  ==============

Every core clock gate, inferred or a lane's own, is copied until each copy
drives at most 12 registers within 80 um, and stands at the center of its
group in place of a leaf buffer. The limit is 12 because a copy of 16
registers was the slowest leaf, at about 0.5 ns at the slow corner with
the same gate cell (run record of release 1.4, section 3.2). A gate
whose output slew passes 0.25 ns at the slow corner has its group split
in two. The gates of single SRAMs stay in front of their macros.

The gates of the recursion ring (ring_*), the focusing engine and the
delay writer's hold registers (hold_*) are merged by enable and moved up
the tree. Each moved gate (sdlclkp_4) takes the place of a mid buffer and
drives up to 96 registers within 250 um through leaf buffers of its own
(up to 24 registers within 120 um each). It stands with at most nine
others on a tap cell of their own. Because a moved gate sees the clock a
stage earlier than a leaf gate, a gate is moved only when all its
registers are of these kinds and its enable comes from a register through
buffers and inverters alone. The s_axis and beam port registers stay on
free leaves.

The branches are then padded to one latency target, the latest branch
arrival estimated after the local trees are legalized. Delay cells
(clkdlybuf4s50_2, clkdlybuf4s25_2, clkdlybuf4s18_2, clkbuf_2, clkbuf_1,
largest first) go in front of each earlier branch's tap cell while the
branch stays at or under the target. A leaf whose registers arrive more
than 0.25 ns ahead of the target gets delay cells at its input in the same
way, but stops 0.1 ns short of the target, because the estimate that
places them reads padded leaves below the extraction. The trunk, the taps
and the delay cells then keep their size and place. The hclk tree and the
reference branches are built by the tree builder from clkbuf_4 to
clkbuf_16, with clusters of up to 32 sinks within 100 um, and the hclk
tree stays at the west end.

10.2 Insertion budget
---------------------

The latest core sink of N4 in modes hf and lf is a multiplier register of
lane 1 (g_lane[1].u_lane.product_ii[0]) behind a copy of the lane's own
gate (clock report, run S45). Its path is listed below stage by stage,
beside that of a ring register behind a moved gate
(u_beamformer.u_focus_recursion.ring_d[0][0]), as the final netlist of N4
connects them.

==================================  ================  =================
Part                                Lane register     Ring register
==================================  ================  =================
reference port net and buffer       clkbuf_8          clkbuf_8
glitch-free mux and core test mux   three nand2_8     three nand2_8
                                    and a nand2_4     and a nand2_4
trunk stages 1 and 2                two clkinv_16     two clkinv_16
latency delay cell                  --                clkbuf_2
inner tap, with the run's wire      clkbuf_16         clkbuf_16 (split)
mid buffer                          clkbuf_16         --
leaf gate copy                      sdlclkp_4         --
moved gate, leaf delay cell, then   --                sdlclkp_4, clkbuf_2,
its leaf buffer                                       clkbuf_16
==================================  ================  =================

The clock report of N4 reads 3.363 ns in mode hf and 3.391 ns in mode lf
at the slow corner (run S45), within the 3.8 ns limit and over the 3.3 ns
planned (section 11.4). The latest sink is on the tap of segment 2
(76 sinks), whose load and slew were not measured on N4, and the tree
stage set its latency target from that tap's estimate at 3.230 ns (tree
stage report of N4). The clock report and the tree of N4 are given in the
integration notes, sections 3.2 and 6.3.

10.3 Tree limits
----------------

The core tree must meet the limits below at the slow corner with the late
derate, in modes hf and lf. Insertion is counted from the reference pins,
and the port registers are the 78 registers of the sample input and beam
output ports.

===================================================  ======
Limit                                                Value
===================================================  ======
insertion, reference pin to any core sink            3.8 ns
skew over all core sinks                             0.6 ns
registers on port paths, both long edges, from mean  0.3 ns
===================================================  ======

The clock report checks these limits after the tree and after routing.
Every clock pin must also keep its slew within 150 ps at the typical
corner. The routed repair therefore splits every clock leaf whose
registers read more than 0.22 ns of slew at the slow corner.

10.4 Power grid
---------------

Signals are routed on met1 to met4, and met5 carries the power grid alone.
The grid has met1 rails of 0.48 um along the rows, vertical met4 straps
clear of the macros and horizontal met5 straps across the block, both
1.60 um wide at a pitch of 54.40 um and an offset of 27.20 um. Over the
macros the met5 straps connect to the macros' met4 rings. The met5 straps
are the supply pins.

The static drop of the block and the SoC grid together must stay within 3%
of the supply on each rail, 54 mV of 1.80 V at the typical corner. The
block's share is computed on the final netlist with the sustained HF
workload and 3 mW for each SRAM, fed at the met5 pins.

10.5 Clock gating and power
---------------------------

The power goal is at most 67.5 mW on the sustained HF workload at the
typical corner with ref_hf at 10.172 ns and 3 mW for each SRAM. Every load
enable of eight bits or more becomes a clock gate in synthesis, a
sdlclkp_4 whose gate input is the enable and whose test enable is scan_en.
Smaller groups keep their hold multiplexer. The lanes keep their single
gate (section 2.2), with no second gate behind it. A gate holds its
registers exactly where their multiplexer held them, so no register takes
another value in any cycle than it would without the gates.

The focusing engine's stage registers load only on the valid bit of the
element that they take, so that their gates close in the idle cycles of
each range cell. Their multiplier operands hold with them, and no gate
goes on a multiplier input.

Each enable must be set up before its gate's clock, which comes one leaf
level ahead of the registers, and two levels ahead for a moved gate. The
enable paths are timed in modes hf and lf at the slow and fast corners
(``make gate-paths``). The gates, power and IR drop of N4 are given in the
integration notes, section 6.

11. Timing budget of the strip
==============================

Each budget below is at the slow corner for the 98.304 MHz grade, from the
Liberty tables and the tree limits of section 10.3. At 81.92 MHz each HF
budget is 2.035 ns longer, and half that on half-cycle paths. The slacks
of N4 are given in the integration notes, section 3.5.

11.1 SRAM read
--------------

Read data leaves the macro after the falling edge and is captured at the
next rising edge, half a period later, 5.086 ns in HF and 6.51 ns in LF.
The macro's clock-to-data time is at most 0.53 ns in the typical view,
0.58 ns with the derate. Less 0.35 ns of uncertainty and about 0.15 ns of
setup, about 4.0 ns remain in HF and 5.4 ns in LF. With the macro clock
and the capture flop up to the skew limit apart, about 3.4 ns remain for
the wire to a capture flop within 150 um.

11.2 Tap word
-------------

The word of the active bank is registered at the macro and again on each
side of the strip, beside the tap banks, before it reaches the lanes. Both
banks feed both sides. The hops to the outer lanes are about 2 mm long
(section 9.2), with a repeater at least every 700 um. A hop may be up to
2.5 mm long and take at most 4.3 ns. A cycle of 10.172 ns leaves 8.3 ns
after 0.35 ns of uncertainty, 0.8 ns of clock-to-output, 0.15 ns of setup
and up to 0.6 ns of skew.

11.3 Accumulate
---------------

The 30-bit complex accumulate with its clear takes one cycle. With the
products and the complex sum registered, the cycle holds one prefix adder
(about 2.5 to 3 ns) and the clear mux, about 3.5 ns of the 8.9 ns left at
10.172 ns after clock-to-output (0.8 ns), setup (0.15 ns) and uncertainty.
Each accumulator has its own copy of the clear register, so that the clear
reaches 30 operands and not 60.

11.4 Beam output
----------------

The beam outputs keep 10.172 - 0.35 - 4.9 = 4.92 ns for insertion and
clock-to-pin in HF, and 13.020 - 0.35 - 5.2 = 7.47 ns in LF. At the 3.8 ns
insertion limit that leaves 1.12 ns of clock-to-pin in HF, which is why
the plan asks for 3.3 ns of insertion at most. The output registers sit
next to their pins and use about 1.2 ns (clock-to-output 0.8 ns and an
output buffer 0.25 ns, with derate). s_axis_tready has the same budget at
the north edge.

11.5 Sample input
-----------------

Input data may arrive 5.5 ns (HF) or 6.8 ns (LF) after the reference edge,
and is captured one period later, after the early insertion of the port
registers, about 3.1 ns on N4 (clock report, run S45). Less uncertainty
and setup, that leaves 10.172 - 5.5 - 0.35 + 3.1 - 0.15 = 7.27 ns in HF
and 13.020 - 6.8 - 0.35 + 3.1 - 0.15 = 8.82 ns in LF from pin to register.

For hold at the fast corner the data must arrive after the late insertion
of the port registers, about 1.14 ns on N4 (clock report, run S45), plus
0.05 ns of uncertainty, with an input minimum delay of 0. Each input
therefore needs about 1.2 ns of delay cells at the fast corner, which
take several times as long at the slow corner and must fit inside the
setup window. The input registers sit next to their pins, and beam_ready
has the same need at the south edge.

11.6 Summary
------------

Besides the paths above, the ones to watch are the 32-bit state update of
the recursion, which takes one cycle because its selects are registered a
cycle ahead (section 5.3), the half-cycle paths of the mux synchronizers
(section 7.2) and the clock gate enables (section 10.5).

12. Size and LANES
==================

The cell estimate by unit at LANES = 4, before repair buffers, is given
below. The recursion is large because its 32 element states of 155 bits
are 4,960 flip-flops. The output FIFO holds 32 words of 34 bits.

=============================  ======
Unit                           Cells
=============================  ======
mac_lane, four of about 2,800  11,200
focus_engine                   7,000
focus_recursion                6,000
mf_sequencer and sample_in     2,500
delay_writer                   1,500
beam_out                       1,600
ahb_regs, cdc and core_regs    3,000
clock_root and wrappers        300
total                          33,100
=============================  ======

Repair buffers, the clock tree and scan bring this to about 38,200, near
the planned 40,000 (integration notes, section 1, for N4). The RTL accepts
LANES = 2, with 28 taps per code in HF and 60 in LF, two history banks and
the same 448 and 960 cycle schedules, but only LANES = 4 is built. Any
other value is rejected at elaboration, since only two and four lanes
divide the channels over one shared tap read.

13. RTL freeze
==============

The RTL and the outline were frozen after the first complete sign-off run
(release history, section 2). The outline, which the 45% starting
utilization gave (section 9.1), is listed below.

=====  ===================  ======
Box    Size (um)            Aspect
=====  ===================  ======
die    5,545.30 x 1,131.52  4.90
core   5,519.54 x 1,104.32  5.00
=====  ===================  ======

The core sits 12.88 um inside the die on the west and east, on the met4
pitch, and 13.60 um on the south and north, on the row grid. The die is
6,274,618 um2, within the 6,274,700 um2 of the sign-off limits. The
outline stays, because chip integration has placed the block. Every change
to the RTL needs a reason from a report, a review or a failing test.

14. Spare cells and metal changes
=================================

The layout carries spare cells and a revision field, so that a late fix
can be made in the metal layers alone. The metal change of release 1.2 is
described in the release history, section 4.

14.1 Spare mix
--------------

Each cluster holds the cells below, for fixes to control logic, the
register file, the sequencers, or an enable or mux of the datapath.

================  =====  ==========  ================================
Cell              Count  Area (um2)  Use
================  =====  ==========  ================================
sdfrtp_1          1      31.28       register with asynchronous reset
sdfxtp_1          1      26.28       register without reset
sdlclkp_1         1      18.77       clock gate with test enable
mux2_1            1      11.26       select
a22o_1            1      8.76        datapath mux term
xor2_1            1      8.76        parity, compare
nand2_1, nor2_1   2, 2   15.01       decode
a21oi_1, o21ai_1  1, 1   10.01       and-or and or-and terms
inv_2, inv_4      1, 1   10.01       polarity
buf_2, buf_4      1, 1   12.51       repeaters
conb_1            1      3.75        tie of the cluster
================  =====  ==========  ================================

A cluster is 16 spare cells and its tie, 156.4 um2 in two rows. The 59
clusters hold 944 spare cells and 59 ties, 9,228 um2 in all, which is 1.9%
of the 491,111 um2 of cell area of N4 (run S44). The count follows from
the reach of section 14.2, not from the logic area.

14.2 Placement
--------------

The clusters are placed by script with the power grid, before global
placement, and are fixed. Every standard cell must lie within 300 um
(Manhattan) of a cluster, counted from the cell's center to the nearest
edge of the cluster. The script samples every other row each 20 um and
covers every sample within 280 um, keeping 20 um for the rows between. The
floorplan check holds the rule on the routed layout, and fails with one
cluster left out. No cluster stands in the band center (x 2,450 to
2,850 um), over lane 1 (x 1,480 to 1,600 um, north half of the band),
within 60 um of a pin or at the clock root.

14.3 Ties and test
------------------

Each cluster has its own tie cell, with a free site on each side for the
nitride poly cut rule. Its LO output holds every input of the registers
and the clock gate, clock and reset included, so that the clock tree
carries no spare load, and its HI output every gate input. Outputs are
left open. No stage may move, resize, buffer or remove a spare or touch
its tie nets, and the floorplan check compares every spare of the routed
layout with the cluster map written at placement. A spare register is in
no scan chain. One put to use is scanned only if the change also routes a
chain through its SCD pin, with SCE joined to scan_en.

14.4 Revision field
-------------------

ID[7:0] is the revision field (interface specification, section 3.6). Its
value is a named constant of module id_revision, whose eight bits each
come from a conb_1 of their own, kept by synthesis and left where
placement put them. A bit is 1 when the read logic is wired to the cell's
HI output and 0 when wired to LO, and one metal connection flips it.
Release 1.7 reads revision 0x02, and a metal change on its base takes the
next free revision from 0xF3 to 0xFF.

14.5 Metal-only changes
-----------------------

A metal-only change is a list of netlist edits against named spare cells,
revision ties and nets, which the ECO stage applies to the routed and
filled layout. The stage stops on any added, removed, moved or resized
cell, fill, taps, decap and diodes included, and on any router or antenna
violation, since no diode can be added. Before it writes anything, it
checks every touched net at the slow and fast corners in modes hf, lf and
shift, on parasitics extracted from the edited layout with the flow's own
rules. Slew must stay within 0.75 ns and the Liberty limit, the load
within the driver's maximum capacitance, and the setup and hold slack
through the net at 0 ns or more.

A change is proven metal-only by comparing every layer below mcon with the
released GDS, shape by shape. It is then proven equal to the RTL changed
the same way and signed off (integration notes, sections 9.3 and 9.4).

15. Targets
===========

The targets of the block are listed below, each with its limit and the
section of this specification, or the document, that gives or derives it.

==================================  ==============================================  =====================================
Target                              Limit                                           Given in
==================================  ==============================================  =====================================
power, sustained HF workload, tt    at most 67.5 mW at 10.172 ns, 3 mW per SRAM     10.5, sign-off limits
setup slack, every mode and corner  0 ns or more, ref_hf at 10.172 and 12.207 ns    7.1, 7.6
hold slack, every mode, ss, tt, ff  0 ns or more                                    7.6
clock gate enables, hf and lf       setup and hold slack 0 ns or more               10.5
slew, capacitance, fanout           0.75 ns slew, the kit's capacitance and fanout  7.6
clock-pin slew at tt                150 ps at most                                  10.3
clock periods                       ref_hf 10.172 ns, ref_lf 13.020 ns, hclk        7.1
                                    20.0 ns, scan_clk 40.0 ns
port budgets, s_axis_* and beam_*   s_axis_* inputs 5.5 / 6.8 ns, the rest 4.9 /    7.7
                                    5.2 ns (hf / lf), from the reference pin
AHB and hresetn budgets             11.0 ns in, 10.0 ns out, from the hclk pin      7.7
crossing bounds                     12.0 ns at most                                 7.6
core insertion, hf and lf           3.8 ns at most, 3.3 ns planned                  10.3, 11.4
core skew, hf and lf                0.6 ns at most                                  10.3
port registers from their mean      0.3 ns at most                                  10.3
port registers in mode shift        1.2 ns at most from their mean, every corner    7.4
outline                             5:1, long edges north and south                 9.1
die area                            6,274,700 um2 at most                           13
starting utilization                45%                                             9.1
routing layers                      signals on met1 to met4, met5 for the grid      10.4
static IR drop per rail             3% at most, 3 mW for each SRAM                  10.4
DRC, LVS, antennas                  clean                                           sign-off limits
MAC cycles per period               448 at most in HF, 960 at most in LF            2.2
cells                               80,000 at most, about 40,000 planned            12, sign-off limits
spare cells                         every cell within 300 um of a cluster           14.2
ID                                  0x554D_0102                                     interface specification, section 3.6
switch test, 20 switches or more    no high or low time under half a period of      7.2
each way                            ref_hf, 5.086 ns at 98.304 MHz and 6.1035 ns
                                    at 81.92 MHz
==================================  ==============================================  =====================================

Note that the sign-off limits still list the HF clocks at 12.207 ns, the
period of the 81.92 MHz grade. The design description and the constraints
set ref_hf at 10.172 ns, and sign-off times the block at that period (runs
S44 and S45).



