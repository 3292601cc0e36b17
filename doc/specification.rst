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
