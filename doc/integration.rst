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
macros. It is a strip with an aspect ratio of 5:1, whose north edge faces
the front end and whose south edge faces the line buffer.

2. Interfaces
=============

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
core is in reset is lost. The line buffer receives whole range cells
only.

3. Clocks
=========

The block takes four clocks from the SoC, listed below. Their periods are
given in the design specification, section 7.1.

========  ====================================  ==================================================
Clock     Source                                What the SoC provides
========  ====================================  ==================================================
ref_hf    clock generator behind the front end  a continuous reference at the middle of the north edge
ref_lf    clock generator behind the front end  a continuous reference at the middle of the north edge
hclk      fabric                                its clock tree balanced to the hclk pin
scan_clk  tester                                shift clock, in test mode only
========  ====================================  ==================================================

Both references must run whenever the block is powered. Each one clocks
its own side of the glitch-free mux, so a switch to or from a stopped
reference never completes and STATUS.SWITCHING stays 1. The two references
and hclk are asynchronous to each other.

The insertion of the core clock from the reference pins is held to the
limit of the design specification, section 10.3. The budgets of the front
end and the line buffer assume that limit, and must be closed against the
reference edge at the pins of the block, not at its registers.

4. Resets
=========

rst_n resets the core domain and hresetn the hclk domain. The SoC must
drive them as follows.

* At power-on, rst_n and hresetn are held low together. This is the only
  condition that resets the live clock select, which then selects HF.
* hresetn is released in step with hclk, as AMBA requires. The block uses
  it without a synchronizer.
* rst_n may be asserted and released at any time. The block synchronizes
  its release to the core clock.

After power-on, MODE writes are held in wait states until the reset
synchronizer of the live select releases, two hclk edges after the first of
the two resets is released. After rst_n is released the core clears the
history and delay-line banks before it processes a set. A reset of either
domain alone leaves the other domain and the core clock source as they
are. The effect of each reset is given in the interface specification,
section 5.

5. Port budgets
===============

The port budgets are given in the design specification, section 7.7. The
sample input and beam output budgets count from the reference pin, and
already allow for the core insertion limit. The AHB ports and hresetn count
from the hclk pin, which matches a fabric that balances its tree to that
pin. The driver and load that each port is timed with are given in the
same section. The scan ports are timed in shift mode only, against
scan_clk.

6. Hand-off views
=================

The hand-off contains the views below. The timing views are written for one
mode and one corner at a time. A view written with several corners loaded
can take the clock-to-output of the slow corner at the fast one, which
hides hold misses at the top.

=========================  ============================================================
View                       Content
=========================  ============================================================
GDS                        the merged layout
LEF                        the abstract, with pins, obstructions and the met5 supply straps
Liberty                    one timing model for each mode (hf, lf, shift) and each corner
                           (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95)
netlist                    the final Verilog netlist
SPEF                       parasitics of the routed block
SDC                        the constraints of modes hf, lf and shift
routed database            for ECOs and for flat timing at the top
switch test                shortest high and low times at the core root over the switches
=========================  ============================================================

The SRAM timing in these views rests on typical-only macro models with a
10% derate, so those figures are estimates.

7. Power
========

The supply pins of the block are horizontal met5 straps across its whole
length, and the SoC grid joins them on met5. Since met5 is the top layer,
the SoC straps should continue those of the block, on the pitch and offset
that the abstract gives.

The static drop limit of the design specification, section 10.4, is the
share of the block, measured from its met5 pins. Because the drops of the
levels add, the drop of the SoC grid up to those pins must fit in what
remains of the chip budget.

8. Test
=======

In test the SoC drives test_mode high. Every clock domain root, including
the two reference branches inside the clock mux, then runs on scan_clk, and
the reset synchronizers are bypassed. scan_en shifts the eight chains from
scan_in[7:0] to scan_out[7:0] and opens every clock gate. In functional use
test_mode and scan_en must be held low, and scan_clk may be held low.

Only shift is a closed test mode. Capture with test_mode high and scan_en
low is not signed off. Until the chains are stitched, scan_out is tied low.
The chain lengths are given with the hand-off.

9. Loading before a survey
==========================

After power-on the pipeline is idle with RUN at 0. Before a survey the host
loads both tap banks with the same taps. A later swap of one code then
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
and
CORE_STATUS.SWAP_PENDING must read 0 before the next TAPS write. Seeds can
only be written while the pipeline is idle.

10. Mode changes
================

The survey mode changes only between survey legs, with RUN cleared and the
pipeline idle. The host clears CONTROL.RUN, waits until CORE_STATUS.BUSY
reads 0, writes MODE and waits for STATUS.SWITCHING to read 0. It then
loads taps for the new mode if they differ, and sets RUN again. A MODE
write at any other time gets an ERROR response and leaves the clock as it
is.
