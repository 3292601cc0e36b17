==================================
Umpqua-RLP interface specification
==================================

1. Overview
===========

Umpqua-RLP has four interfaces: the sample input from the front end, the
beam output to the image line buffer, the AHB-Lite control slave on the
fabric clock, and the test port. This document gives what is seen at each
port and in each register, fully enough to verify the block from it. The
arithmetic behind the beam words is given in the design specification,
section 4.

2. Ports
========

2.1 Port list
-------------

The block has the following ports. Widths are in bits.

================  ===  =====  ======  ==========================================
Port              Dir  Width  Clock   Function
================  ===  =====  ======  ==========================================
ref_hf            in   1      --      98.304 or 81.92 MHz reference (HF mode)
ref_lf            in   1      --      76.8 MHz reference (LF mode)
rst_n             in   1      --      core reset, active low, asynchronous assert
s_axis_tdata      in   32     core    sample: I in [11:0], Q in [27:16]
s_axis_tuser      in   6      core    channel in [3:0], ping start in [4], ping code in [5]
s_axis_tvalid     in   1      core    beat valid
s_axis_tready     out  1      core    high whenever the core domain is out of reset
beam_data         out  32     core    beam word: I in [15:0], Q in [31:16]
beam_index        out  2      core    beam of the word: side in [0], code in [1]
beam_valid        out  1      core    word valid
beam_ready        in   1      core    word taken when valid and ready are high
hclk              in   1      --      fabric clock, 50 MHz
hresetn           in   1      hclk    bus reset, active low, released in step with hclk
ahb_hsel          in   1      hclk    slave select
ahb_haddr         in   12     hclk    byte address
ahb_htrans        in   2      hclk    transfer type
ahb_hwrite        in   1      hclk    write
ahb_hsize         in   3      hclk    transfer size
ahb_hwdata        in   32     hclk    write data
ahb_hready        in   1      hclk    previous transfer complete
ahb_hrdata        out  32     hclk    read data
ahb_hreadyout     out  1      hclk    transfer done
ahb_hresp         out  1      hclk    ERROR response
ahb_irq           out  1      hclk    interrupt, active high
scan_clk          in   1      --      scan shift clock, 25 MHz
scan_en           in   1      --      scan shift enable
test_mode         in   1      --      test mode: every domain root on scan_clk
scan_in           in   8      scan    chain inputs
scan_out          out  8      scan    chain outputs
================  ===  =====  ======  ==========================================

The core clock is ref_hf or ref_lf, as the MODE register selects. ref_hf
runs at the 98.304 MHz or the 81.92 MHz grade of the part, and the ID is
the same at both (section 3.6). Bits of s_axis_tdata outside the two
sample fields are ignored.

2.2 Sample input
----------------

The front end delivers one complex sample of every channel per sample
period, as 16 beats in channel order 0 to 15. A set of beats 0 to 15 forms
one sample set. At the rated rate a set arrives every 512 core cycles in HF
mode and every 1,024 in LF mode, with the beats spaced at will inside that
time. The port never applies back-pressure: s_axis_tready is high whenever
the core domain is out of reset, and a beat is accepted on every cycle in
which s_axis_tvalid and s_axis_tready are both high.

The ping start bit and the ping code are read on the beat of channel 0
alone, where they mark the first sample of a new ping of that code (0 for
the up-chirp, 1 for CW). On other channels both bits are ignored.

A set is staged only while CONTROL.RUN is 1. The rules below decide what
happens to each accepted beat.

=============================================  =====================================================
Case                                           Outcome
=============================================  =====================================================
RUN is 0                                       beat counted in BEAT_COUNT and discarded
channel 0                                      starts a new set; a partial set is discarded, with SEQUENCE_ERROR set if it held any beat
channel k > 0, equal to the expected channel   staged; channel 15 completes the set
channel k > 0, not the expected channel        partial set discarded, beat discarded, SEQUENCE_ERROR set; the expected channel is 0 while no set is begun
set completes while two sets wait              new set discarded, INPUT_OVERRUN set
beat offered during a core reset               not accepted (s_axis_tready is low), not counted
=============================================  =====================================================

The beats that follow a RUN write landing inside a set of the front end
therefore set SEQUENCE_ERROR.

The block holds at most two complete sets that wait for their period. A
set stops being held within eight cycles of the start of its own period,
once its samples are in the history. A period starts when the previous
period's tap issue and lane drain have ended and the focusing side has
taken the previous period, about 40 cycles after the end of its tap issue,
so at the rated rate a set starts its period within a few cycles of its
last beat. A set that is staged and completed is processed in order of
arrival, and sample index n counts these sets from 0 after each core
reset.

2.3 Beam output
---------------

For every processed sample set the block forms one range cell of four beam
words, in the order below.

=====  ===========  =====  ====
Word   beam_index   Code   Side
=====  ===========  =====  ====
0      0            0      0
1      1            0      1
2      2            1      0
3      3            1      1
=====  ===========  =====  ====

Side 0 is formed from channels 0 to 7 and side 1 from channels 8 to 15.
beam_data, beam_index and beam_valid follow the usual valid/ready rules: a
word is transferred on a rising edge where both beam_valid and beam_ready
are high, and the outputs hold while beam_valid is high and beam_ready is
low. The outputs are driven from registers.

The output FIFO holds 32 words, the word on the port included. When the
first word of a cell is formed and fewer than four places are free, the
whole cell is discarded and FIFO_OVERFLOW is set. The line buffer
therefore only ever receives whole cells, in order, and a gap in the cell
sequence is marked by the sticky bit. The exception is a core reset, which
can end the cell being transferred; the first word after it has
beam_index 0. CELL_COUNT counts every cell formed, kept or discarded.

2.4 Control port
----------------

The control port is an AHB-Lite slave. Only word transfers are supported
(ahb_hsize = 2), and every other size gets an ERROR response. The address
is decoded from ahb_haddr[11:2]; ahb_haddr[1:0] is ignored. IDLE and BUSY
transfers get a zero-wait OKAY response. Accesses to hclk-domain registers
complete with no wait state. Accesses to core-domain registers and windows
are carried across to the core by a request/acknowledge handshake and hold
ahb_hreadyout low until the core answers, typically for six to eight hclk
cycles. An ERROR response takes two cycles, as AHB-Lite requires.

hresetn is used without a synchronizer, since the fabric releases it in
step with hclk. Its assertion may come at any time. The first transfer
after hresetn is released is accepted normally.

2.5 Interrupt
-------------

ahb_irq is high while any sticky bit of STATUS[6:3] is set and enabled by
the matching bit of IRQ_ENABLE (IRQ_ENABLE[0] for STATUS[3] up to
IRQ_ENABLE[3] for STATUS[6]). It is driven from a register on hclk, so it
follows a change of a sticky bit or an enable one hclk cycle later.

2.6 Test port
-------------

With test_mode at 1 every clock root (core, hclk and the two reference
branches that clock the clock mux's synchronizers) is driven from scan_clk,
and every reset synchronizer is bypassed so that chain data never resets a
domain. scan_en shifts the eight chains from scan_in to scan_out and opens
every clock gate. The chains and the bypass of the reset synchronizers
are put in by the scan stage of the layout, so the RTL ties scan_out low
and has no bypass.

3. Registers
============

3.1 Register map
----------------

The control port decodes the following map. Addresses are byte offsets.
Any other address gets an ERROR response.

=============  ==============  ======  =============  ===========================================
Offset         Name            Domain  Access         Function
=============  ==============  ======  =============  ===========================================
0x000          ID              hclk    RO             0x554D_0102 (section 3.6)
0x004          STATUS          hclk    RO, bit 6 W1C  reset, clock switch and sticky status
0x008          IRQ_ENABLE      hclk    RW             interrupt enables for STATUS[6:3]
0x00C          MODE            select  RW             live clock select: 0 HF, 1 LF
0x010          CONTROL         core    RW             RUN in bit 0
0x014          CORE_STATUS     core    RW1C           pipeline state and sticky bits
0x018          SWAP            core    WO             tap bank swap request
0x01C          SCALE           core    RW             delay-line scaling shift
0x020          SEGMENT_CELLS   core    RW             range cells per focusing segment
0x024          BEAT_COUNT      core    RO             beats accepted since core reset
0x028          CELL_COUNT      core    RO             range cells formed since core reset
0x02C          MAC_CYCLES      core    RO/W           longest tap-issue span of a period
0x400 - 0x7FC  TAPS            core    WO             tap window of the loading bank
0x800 - 0xBFC  SEEDS           core    WO             seeds table window
=============  ==============  ======  =============  ===========================================

Reads of write-only locations return zero with an OKAY response. Writes to
read-only registers and bits are ignored with an OKAY response. Bits not
listed read as zero and are ignored on write.

3.2 Register fields
-------------------

The fields of each register are as follows.

===============  ======  ======  ==============  =================================================
Register         Bits    Reset   Name            Function
===============  ======  ======  ==============  =================================================
ID               31:16   --      CODE            constant 0x554D
ID               15:8    --      VERSION         constant 0x01
ID               7:0     --      REVISION        0x02 in releases 1.2 to 1.7, set by metal (section 3.6)
STATUS           0       1       CORE_RESET      core domain in reset, seen on hclk
STATUS           1       0       SWITCHING       a clock switch has not finished
STATUS           2       0       LIVE_LF         live clock select
STATUS           3       0       FIFO_OVERFLOW   copy of CORE_STATUS[3], synchronized to hclk
STATUS           4       0       INPUT_OVERRUN   copy of CORE_STATUS[4], synchronized to hclk
STATUS           5       0       SEQUENCE_ERROR  copy of CORE_STATUS[5], synchronized to hclk
STATUS           6       0       SWITCH_DONE     sticky, set when a clock switch ends, write 1 to clear
IRQ_ENABLE       3:0     0       ENABLE          enables for STATUS[3], [4], [5] and [6]
MODE             0       0       LF              live clock select (power-on reset only)
CONTROL          0       0       RUN             stage incoming sample sets
CORE_STATUS      0       0       BUSY            pipeline not idle
CORE_STATUS      1       0       SWAP_PENDING    a swap request waits; falls in the cycle in which the banks change
CORE_STATUS      2       0       ACTIVE_BANK     tap bank read by the lanes
CORE_STATUS      3       0       FIFO_OVERFLOW   sticky, write 1 to clear
CORE_STATUS      4       0       INPUT_OVERRUN   sticky, write 1 to clear
CORE_STATUS      5       0       SEQUENCE_ERROR  sticky, write 1 to clear
SWAP             0       --      CODE            code whose taps change
SCALE            3:0     10      SHIFT           right shift of the filter output
SEGMENT_CELLS    15:0    64      CELLS           range cells per segment
BEAT_COUNT       31:0    0       COUNT           wraps at 2^32
CELL_COUNT       31:0    0       COUNT           wraps at 2^32
MAC_CYCLES       10:0    0       CYCLES          cleared by a write, see below
===============  ======  ======  ==============  =================================================

STATUS[6] is the only bit of STATUS that a write changes. STATUS[5:3]
follow CORE_STATUS and are cleared there.

The pipeline is idle when RUN is 0, no sample set is held, and no period is
being filtered or focused. Words waiting in the output FIFO do not count.

MAC_CYCLES holds the largest number of core cycles, over every period since
it was last cleared, from the first tap issued to the lanes in a period to
the last, inclusive. It reads 448 in HF and 960 in LF when the schedule
runs without a gap. Any write clears it, except that a span reported in
the core cycle of the write is kept, as a sticky event is kept over its
clear.

3.3 Tap window
--------------

A write to TAPS at word index {code, tap[6:0]} (offset 0x400 + 4 x index)
writes bits [19:0] of the data into the loading bank, which is the bank
that ACTIVE_BANK does not name: tap I in [9:0] and tap Q in [19:10], both
two's complement. HF mode uses taps 0 to 55 of each code and LF mode taps 0
to 119. The lanes never read the loading bank, so a tap write and a lane
read never meet on one bank.

3.4 Seeds window
----------------

A write to SEEDS at word index {segment[1:0], element[3:0], word[1:0]}
(offset 0x800 + 4 x index) writes one seed word. The four words of an
entry are listed below; all fields are two's complement except delay,
phase and weight, which are unsigned.

====  ==========  ==========  ====================================
Word  Bits 15:0   Bits 31:16  Units
====  ==========  ==========  ====================================
0     delay       phase       2^-11 sample, 2^-16 turn
1     ddelay      dphase      2^-19 sample, 2^-24 turn per cell
2     dddelay     ddphase     2^-27 sample, 2^-32 turn per cell^2
3     weight      bit 16:     weight in [9:0], 2^-9; active in bit 16
====  ==========  ==========  ====================================

3.5 Clock switch
----------------

A write to MODE selects the core clock source. It is accepted only while
the pipeline is idle and no earlier switch is still in progress; the new
value is then loaded into the live select and the glitch-free mux changes
source within a few reference cycles. STATUS.SWITCHING is 1 from the
accepted write until the new source's enable is seen on hclk with the old
one's off.

STATUS.SWITCH_DONE is set at the end of the hclk cycle in which SWITCHING
falls, that is, the first cycle in which SWITCHING reads 0 after reading 1
in the cycle before. It reads 1 from the next cycle and raises ahb_irq when
IRQ_ENABLE[3] is set (section 2.5). Switches in both directions set it.
The bit stays set until a write of 1 to STATUS bit 6 or hresetn clears
it. A write of 0 to bit 6 leaves it, and a core reset does not touch it.

3.6 Revision field
------------------

ID reads 0x554D_0102 in releases 1.2 to 1.7. ID[7:0] is the
revision field, which a metal-only change can set to any value, so that a
revised block can be told apart by software without a new base layer set.
Each bit comes from a tie cell of its own whose other output lies one
metal connection away. The field counts metal revisions of a base: 0x01
for release 1.1 as built, raised by each later metal change. Release 1.2
is the metal change that adds STATUS.SWITCH_DONE and IRQ_ENABLE[3], and
reads revision 0x02. Release 1.0 has no revision field and reads
0x554D_0100.

Releases 1.3, 1.4 and 1.5 are new base layouts of the release 1.2
function and keep its ID. Release 1.3 saves power, release 1.4 adds the
98.304 MHz HF grade, and release 1.5 brings the power at that grade back
within the budget of release 1.3. None of them changes the software
interface, and the grade is a property of the SoC's clocking and part
number, which software already knows, so the ID does not tell the bases
apart. Release 1.6 is a new base layout that repairs the swap rule of
release 1.5 (section 4, a swap still pending when the pipeline becomes
idle), and release 1.7 a new base layout that takes both resets to the
clock mux through its handshake (section 5.3). Both keep the ID, so
software cannot tell 1.5, 1.6 and 1.7 apart by the ID.

Later metal changes on these bases are kept apart by the high bits of
the revision field. Each change takes the next free revision of its base's
range, upward from the first value below. No metal change had been issued
on the 1.4, 1.5 or 1.6 base when the next base was laid out, so each of
those ranges was narrowed to make room for the next base.

=========  ===========  ============  ============
Base       First value  Range         Bits 7:4
=========  ===========  ============  ============
1.3        0x03         0x03 to 0x7F  0000 to 0111
1.4        0x83         0x83 to 0xBF  1000 to 1011
1.5        0xC3         0xC3 to 0xDF  1100 or 1101
1.6        0xE3         0xE3 to 0xEF  1110
1.7        0xF3         0xF3 to 0xFF  1111
=========  ===========  ============  ============

Software that reads a revision of 0x03 or more can therefore tell the base
from the ID alone. The values 0x80 to 0x82, 0xC0 to 0xC2, 0xE0 to 0xE2
and 0xF0 to 0xF2 are not used.

4. Ordering and conflicts
=========================

Requests can meet on one address or resource in the cases below. The
table gives the outcome of each, or states that the order is free.

===========================================  =============================================================
Case                                         Outcome
===========================================  =============================================================
history write against lane read              never meet: the sequencer writes a set's 16 samples before its first tap issue, in cycles that issue no read
tap load against swap                        TAPS write while SWAP_PENDING is 1 gets ERROR and writes nothing
SWAP while SWAP_PENDING is 1                 ERROR, the pending request is kept
SWAP while the pipeline is idle              the banks change at once; SWAP_PENDING stays 0
SWAP while running                           SWAP_PENDING is set; the banks change before the filtering of the first set whose period starts after the request and whose channel-0 beat carries a ping start of the named code, a set already waiting included
swap still pending when the pipeline         the banks change then and SWAP_PENDING falls
becomes idle
seed write against recursion read            SEEDS write while the pipeline is not idle gets ERROR and writes nothing
MODE write against a running pipeline        ERROR, the live select is unchanged
MODE write while SWITCHING is 1              ERROR, the live select is unchanged
MODE write before the select's power-on      held in wait states until the select's reset synchronizer releases, then decided as
reset synchronizer releases                  above
core register access during a core reset     ERROR, nothing written; STATUS.CORE_RESET reads 1
core register access when rst_n asserts      the core side of the handshake is cleared, and the access ends with OKAY or ERROR
during the handshake                         whether or not its write took effect; read data are undefined (section 5.4)
hresetn during a core access                 both halves of the handshake are cleared and the access is abandoned; its write
                                             takes effect once or not at all, and is never repeated (section 5.4)
AHB access during hresetn                    none is possible: the slave is in reset and hreadyout is high
FIFO full against a new range cell           the whole cell is discarded when fewer than four places are free; FIFO_OVERFLOW set
beat during a core reset                     s_axis_tready is low, the beat is not accepted or counted
CONTROL.RUN cleared mid-set                  the partial set is discarded; held sets are processed
sticky event and write-one-to-clear in the   the event wins and the bit stays set
same cycle
switch end and a write of 1 to STATUS bit 6  the switch wins, SWITCH_DONE stays set, and ahb_irq rises if
in the same cycle                            IRQ_ENABLE[3] is set
MODE write that gets ERROR                   nothing is set. A switch already in progress still sets
                                             SWITCH_DONE when it ends
release of rst_n, hresetn or the power-on    nothing is set, because SWITCHING does not fall. The power-on
reset                                        reset returns the select to HF while it holds SWITCHING at 0
MODE write of the live select                accepted, but SWITCHING stays 0 and SWITCH_DONE is not set,
                                             so the host must not wait for it
hresetn during a clock switch                SWITCH_DONE and IRQ_ENABLE are cleared, the switch goes on,
                                             and SWITCH_DONE is set when it ends after the release. A
                                             switch is not seen when STATUS.SWITCHING is already 0 at the
                                             first rising edge of hclk at which hresetn is high, because
                                             hresetn also clears the copy of SWITCHING from the cycle
                                             before
===========================================  =============================================================

5. Resets
=========

5.1 Core reset alone
--------------------

rst_n asserts asynchronously and is released through a two-stage
synchronizer on the core clock. While the core is in reset s_axis_tready is
low and core register accesses get ERROR. STATUS.CORE_RESET rises when the
hclk side sees the reset and falls only after the core has left reset and
the hclk side has acknowledged it, a few hclk cycles after release; the
core takes no register access before then. A core reset alone clears every
core register to its reset value (RUN and ACTIVE_BANK to 0), the counters, the sticky bits,
the staging buffers, the pipeline, the recursion state of both codes, the
output FIFO, and the core half of every handshake. It does not touch the
live clock select, the hclk registers, or the tap and seed banks, except as
section 5.4 states for a transfer in wait states. After
release the core writes zero into every word of the history and delay-line
banks, which takes 512 core cycles; sets that complete meanwhile wait. The
first beat after release is accepted, and counted, in the first core cycle
in which s_axis_tready is high.

5.2 Bus reset alone
-------------------

hresetn resets the AHB slave, IRQ_ENABLE, STATUS.SWITCH_DONE and the hclk
half of every handshake. The core keeps running, its registers keep their
values, and the core clock source does not change, except as section 5.4
states for a transfer in wait states. MODE reads the live
select in the first cycle after release.

5.3 Power-on reset
------------------

The live clock select is reset only when rst_n and hresetn are low
together. That condition clears the select to 0 (HF) at once. It is
synchronized to hclk by its own reset synchronizer, and MODE writes are
held in wait states until it releases.

The mux enables have no reset. They follow the select through the mux
handshake, so both resets together switch a core that runs on ref_lf to
HF as a MODE write does, and neither the core root nor a gated clock
carries a short pulse. The switch ends within one and a half cycles of
each reference (38 ns with ref_hf at 81.92 MHz). At power-on the enables
take their first values through the handshake in the same time. Until
then the core clock can carry short pulses, which fall while the core is
held in reset and reach only state that is undefined at power-on. Both
resets must therefore be held together for
at least 40 ns, with both references running. The core clock then runs
from ref_hf while the core is held in reset, and the release sets nothing
in STATUS. The tap and seed banks are kept as section 5.4 states.

5.4 Reset assertion during a transfer
-------------------------------------

Both resets assert asynchronously, at any point of a clock cycle. Either
reset alone, asserted while no transfer to the block is in wait states,
keeps every tap and seed word and the live select, and rst_n keeps the
hclk registers. A
transfer is in wait states from its address phase until ahb_hreadyout ends
its data phase. A write that the core has taken reaches its bank within
3.5 core cycles (45.6 ns at 76.8 MHz), while its transfer ends at least one
core cycle and three hclk cycles (73 ns at 76.8 MHz and 50 MHz) after the
core takes it, so nothing is left in flight once the transfer has ended.

A reset that meets a transfer in wait states can leave the state listed
below. Where a register or word is called undefined, it may hold its old
value, its new value, or some bits of each.

===================  ================================================  ================================================
State                rst_n during a transfer                           hresetn during a transfer
===================  ================================================  ================================================
tap banks            a TAPS write may land in the loading bank, in     a TAPS write may leave one word of the loading
                     bank 1 at its address (which may be the bank the  bank undefined, at its address or another
                     lanes read), in neither, or leave those words
                     undefined; one more word of either bank, at
                     another address, may be undefined
seed table           a SEEDS write may leave its word undefined        a SEEDS write may leave one word undefined, at
                                                                       its address or another
live select          a MODE write may load the new value or not        a MODE write may leave the old value, the new
                                                                       value or 0 (HF)
core registers       cleared, ACTIVE_BANK and SWAP_PENDING to 0        kept, but the register written by the transfer
                                                                       is undefined; a SWAP may take effect or not
hclk registers       kept                                              cleared
the transfer         OKAY or ERROR, whether or not its write took      abandoned
                     effect; read data undefined
===================  ================================================  ================================================

The host must therefore assert either reset only between transfers to the
block. For hresetn this is the usual case, because the masters share it.
A core reset that the host requests through an SoC register meets no
transfer, because that register write completes after the host's last
transfer to the block. Where another agent can assert a reset at any time,
the host must load both tap banks after a reset that can have met a TAPS
write, and the seed table after one that can have met a SEEDS write.

After a core reset ACTIVE_BANK is 0, so the lanes read bank 0 whatever
bank was active before, and the taps of bank 1 stay where they were. A host
that had swapped to bank 1 swaps again while the pipeline is idle.

The listing of ``make reset-crossings``, the RTL test of ``make
reset-test`` and the timed runs of ``make reset-timed`` show these
outcomes and no others (run records of runs Q1 to Z2 and of release 1.7).
A word at another address comes from a core reset that reaches a tap
macro's web0 pin just after its clock edge, when the macro's address has
already changed. The timed runs found it in bank 1 of release 1.6 and in
the loading bank of a trial layout of release 1.7, in up to 6 of about
200 phases at ss, and not on the layout of release 1.7.
