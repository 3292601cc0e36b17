==========================
Umpqua-RLP design review
==========================

1. Review
=========

The plan of Umpqua-RLP was reviewed against the requirements before any
design work. Concrete cases were worked through it step by step: area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Only
faults that could be shown with a failing case were kept. Each was fixed in
the design specification or the interface specification, and no target was
eased. A second review of the specification found six more cases, which
were fixed the same way. The cases of the release 1.2 change are listed
with their outcomes in section 4, those of the 98.304 MHz grade of
release 1.4 in section 5, those of the power recovery of release 1.5
in section 6, those of the reset assertion analysis of release 1.5 in
section 7, and the swap fault repaired in release 1.6 in section 8.

A finding is high when it corrupts data or the clock, or misses a limit, in
a sequence that the host or the SoC may use. It is medium when it needs an
unusual sequence, or blocks a later step such as test or layout without
corrupting data. It is low when it misses a planned figure or an estimate
but no limit. Tests are named by their testbench run. The last column of
each table names the test or run that answers the finding in release 1.5,
and release 1.6 runs the same tests and checks on its layout N1 (release
history, section 8).
Where a finding stayed open after its fix, it also names the release and
run that closed it.

2. Findings of the plan review
==============================

The findings of the first review, with their fixes, are listed below.

=====  ===============================================  ========  ====================================================  ===================================
ID     Failing case                                     Severity  Fix                                                   Test or run
=====  ===============================================  ========  ====================================================  ===================================
R1     LF traffic with MODE = LF, hresetn pulsed        high      The clock select moved to a live select apart from    bus_reset
       alone. MODE returned to its reset value, the               the hclk registers, reset only at power-on and
       core root moved to ref_hf, and beats launched              changed only by a MODE write accepted while the
       on ref_lf were sampled on the wrong clock.                 pipeline is idle. MODE reads back the live select.
R2     A NONSEQ write in the first hclk cycle after     high      hresetn is used directly, since the fabric releases   bus_reset, core_reset
       hresetn, which had a synchronizer. The slave               it in step with hclk, and is timed as an AHB input.
       was still in reset with hreadyout high, so the             A beat offered during a core reset is not accepted
       transfer completed and was lost.                           and not counted.
R3     hresetn alone after an odd number of toggles     high      A reset of either side clears both halves of the      handshake_resets
       left request and acknowledge unequal and ran a             four-phase handshake. Core accesses while the core
       phantom tap write. rst_n alone between                     is in reset get ERROR, and after a core reset the
       acknowledge and its sampling repeated a swap.              core takes no request until hclk has acknowledged
                                                                  the reset, so no access is repeated.
R4     Chirp ping k in the water when CW ping k + 1     high      A swap names a code and takes effect at that code's   tap_swap
       starts. A swap for a new chirp took effect at              next ping start. The loading bank carries the other
       once and filtered the rest of ping k with the              code's taps unchanged. Tap writes while a swap is
       new taps.                                                  pending get ERROR. Section 8 gives the case that
                                                                  this fix left open until release 1.6.
R5     The throughput figure counted cycles with a      high      The figure counts from the first tap issue of a       hf_workload (448), lf_workload
       lane clock gate open: 451 for 448 issues (963              period to the last (MAC_CYCLES). An assertion in the  (960), run S36
       for 960), so a correct design failed the                   sequencer checks that the last accumulate ends
       limit.                                                     before the next period's first issue.
R6     First trunk with buffers every 600 um, an        high      NAND-pair mux and test mux, trunk buffers driving     clock report: 3.941/3.965 ns on run
       AND-OR mux and a mux2 test mux: 4.20 ns to                 about 1,000 um each, clock gates as the first level   S3's layout, closed in release 1.0
       lane 0 at the slow corner, 4.41 ns with                    under each tap, and a stage-by-stage budget           at 3.599/3.619 ns (run S11),
       derate, against 3.8 ns.                                    (design specification, section 10.2).                 3.370/3.402 ns in release 1.5 (run
                                                                                                                        S36)
R7     Taps hung off the trunk at different depths.     high      A balanced binary H-tree with equal stages and wire   clock report: skew 0.222 ns and
       The center tap led the end taps by about                   length to eight tap points, and one latency target    sign-off hold at every corner (run
       1.3 ns, against a skew limit of 0.6 ns.                    for every local tree.                                 S3), skew 0.401 ns and hold +0.104
                                                                                                                        ns in release 1.5 (run S36)
R8     Only the core path had a test mux. The mux's     medium    Test muxes on both reference branches, and test_mode  scan trace and shift simulation of
       synchronizers shifted on the running                       bypasses every reset synchronizer. From release 1.3   every chain (own checks of S36), no
       references, and a 0 through a reset                        the scan stage puts the bypass in, and the RTL has    unclocked register in mode shift
       synchronizer cleared its domain and all chains.            none.                                                 (constrained check, runs S35 and
                                                                                                                        S36)
R9     Port 1 pins on the macros' outer edges (clk1     medium    The die extends at least 12 um beyond the core, and   floorplan check (12.88 um), routing
       and the low addr1 bits, 24 pins) faced a core              those pins are tied through that margin.              with 81 of 81 port 1 nets closed on
       edge flush with the macros and could not be                                                                      run S3's layout. On layout L3 every
       tied.                                                                                                            port 1 pin lies within 160 um of a
                                                                                                                        tie (96 of 96) and no port 1 net is
                                                                                                                        open (0 of 96)
R10    The plan also built LANES = 2, against the       medium    One design at LANES = 4. The RTL accepts 2 and        the build, one configuration
       rule of one design at full size.                           rejects 3 at elaboration.
=====  ===============================================  ========  ====================================================  ===================================

3. Cases of the second review
=============================

The second review's cases were all fixed in the specification, with the
outcomes listed below.

=====  ===============================================  ========  ====================================================  ===================================
ID     Failing case                                     Severity  Outcome                                               Test or run
=====  ===============================================  ========  ====================================================  ===================================
S1     Nothing told the block which code a ping start   high      Fixed. The ping code is carried in s_axis_tuser[5]    core_reset, a core reset before
       belongs to. A core reset between pings swapped             with the ping start (interface specification,         each kind of ping
       the two codes' recursions.                                 section 2.1).
S2     A second MODE write during a clock switch put    high      Fixed. A MODE write gets ERROR while                  mode_switch (writes back to back),
       a runt pulse with a 1.0 ns low time on the                 STATUS.SWITCHING is 1.                                switch test at unit delays (6.104
       core clock.                                                                                                      ns on run S3's layout, 6.1035 and
                                                                                                                        5.0861 ns at the two grades on L3,
                                                                                                                        own checks of S36)
S3     AHB budgets counted from the mean arrival left   high      Fixed in the SDC, where the AHB and hresetn budgets   sign-off timing in hf and lf, sdc
       out the hclk insertion that the fabric sees.               count from the hclk pin, and in the sign-off limits   check closed in release 1.0 (run
       Hold was missed at integration and outputs                 at the RTL freeze.                                    S11, 35 of 35 items) and passing in
       were late.                                                                                                       run S36
S4     Seed writes during a survey mixed old and new    medium    Fixed. SEEDS writes get ERROR unless the pipeline is  seed_guard
       seeds of one element.                                      idle.
S5     A MODE write straight after power-on reset was   medium    Fixed. MODE writes wait until the live select's       mode_switch, MODE as the first
       accepted and lost.                                         reset synchronizer releases.                          access after power-on
S6     Output FIFO overflow delivered part of a range   medium    Fixed. A cell is kept only when four places are       backpressure
       cell.                                                      free. Otherwise all four words are discarded and
                                                                  FIFO_OVERFLOW is set.
=====  ===============================================  ========  ====================================================  ===================================

The input_errors run covers the input error cases of the interface
specification, section 2.2, which no finding raised.

4. Cases of release 1.2
=======================

Release 1.2 adds STATUS.SWITCH_DONE and its interrupt enable,
IRQ_ENABLE[3], as a metal change. The cases that the new bit meets are
listed below with their outcome and the run that checks each.

=====  ===============================================  ========  ====================================================  ===================================
ID     Case                                             Severity  Outcome                                               Test or run
=====  ===============================================  ========  ====================================================  ===================================
W1     A host writes 1 to STATUS bit 6 in the cycle a   high      The switch wins and SWITCH_DONE stays set (interface  mode_switch, the clear moved across
       clock switch ends. If the clear won, the switch            specification, section 4).                            the end of switches in both
       would go unreported and a host waiting for the                                                                   directions
       interrupt would stall.
W2     A MODE write refused with ERROR, while running   medium    Nothing is set. A switch already in progress still    mode_switch
       or while SWITCHING is 1. A set would report a              sets SWITCH_DONE when it ends.
       switch that never took place.
W3     Release of rst_n, hresetn or the power-on        medium    Nothing is set, because SWITCHING does not fall.      core_reset, bus_reset, mode_switch,
       reset. A set at the release would raise a false                                                                  and STATUS after power-on in every
       interrupt.                                                                                                       run
W4     hresetn alone during a clock switch. The switch  medium    SWITCH_DONE and IRQ_ENABLE are cleared, and the       mode_switch, bus_reset
       would be lost, or reported from the state                  switch sets SWITCH_DONE when it ends after the
       before the reset.                                          release.
                                                                  An end in the first cycle after it is not seen.
W5     A MODE write of the live select. A host that     medium    The write is accepted, SWITCHING stays 0 and nothing  mode_switch
       waits for SWITCH_DONE after it stalls.                     is set (interface specification, section 4).
W6     rst_n alone with SWITCH_DONE set. A core reset   medium    SWITCH_DONE is an hclk register and is kept.          mode_switch
       that cleared it would lose the report.
=====  ===============================================  ========  ====================================================  ===================================

5. Cases of release 1.4
=======================

Release 1.4 takes the block to the 98.304 MHz HF grade as a new base
layout. The review of its plan found the cases below. Each is answered by
the run or test named with it.

=====  ===============================================  ========  ====================================================  ===================================
ID     Failing case                                     Severity  Fix                                                   Test or run
=====  ===============================================  ========  ====================================================  ===================================
G1     A bound of 10.0 ns on every hclk-to-core         high      Held data and requests are bounded at 10.0 ns, below  crossings, constrained and slack
       crossing fails the hresetn release on any                  one core period. The hresetn release into the core's  checks at 10.172 ns (run S32 on
       layout, since its input budget alone is 11.0               bus reset synchronizer keeps 12.0 ns, as does rst_n,  layout G11, run S34 on release 1.4,
       ns.                                                        since no data is held behind a reset release (design  run S36 on release 1.5)
                                                                  specification, section 7.6).
G2     The ID does not change with the grade. A later   medium    The grade is a property of the SoC's clocking and     release history, section 1, with the
       metal change on either base would take revision            part number, so the ID stays 0x554D_0102. Later       ID and base of every release
       0x03, and software could not tell the bases                metal changes take revisions from 0x03 on the 1.3
       apart.                                                     base and from 0x83 on the 1.4 base, where P3 ends
                                                                  the range at 0xBF (interface specification, section
                                                                  3.6).
G3     The bench, and so the power workload, would      medium    The HF period is set in both mode SDCs, the           sign-off power check at 10.172 ns
       still run at 12.207 ns, and the power check                implementation SDC and the design description. The    (S34, S36), make power at 12.207 ns
       wants the workload at the SDC's period.                    81.92 MHz runs pass their own period to the bench.    (runs W2, W7)
G4     Trial T1 must be stopped, but its margin of      medium    T1 is retargeted to 1.4 and the ECO check's verdict   make eco-trial (T1, with the
       0.05 to 0.07 ns on 1.3 depends on placement.               on it must agree with sign-off's figures for the      agreement check) and make
                                                                  edited layout. Trial T2 breaks a limit at any         eco-trial-t2 on releases 1.4 and
                                                                  cluster distance and must be stopped.                 1.5. On L3 T1 passes, as do
                                                                                                                        sign-off's checks on the edited
                                                                                                                        layout, and T2 is stopped on load
=====  ===============================================  ========  ====================================================  ===================================

6. Cases of release 1.5
=======================

Release 1.5 brings the power at the 98.304 MHz grade back to at most
67.5 mW as a new base layout. The review of its plan found the cases
below. Each is answered by the run or test named with it.

=====  ===============================================  ========  ====================================================  ===================================
ID     Failing case                                     Severity  Fix                                                   Test or run
=====  ===============================================  ========  ====================================================  ===================================
P1     A gate cannot take a mid buffer's place          high      A moved gate is a stage of its own and stands on a    clock report on the placed and the
       without adding a stage: a sdlclkp_4 with 16                tap cell of its own, level with the mid buffers, and  routed layout (runs L1 to L5),
       register pins took 0.5 ns, so the ring's                   drives its registers through leaf buffers of its own  sign-off's clocks check (S36)
       sinks would reach 3.38 to 3.77 ns and up to                (design specification, section 10.1). The s_axis
       0.9 ns from the earliest sink.                             and beam port registers stay on free leaves.
P2     The ring's update selects, as the branch         high      The moved gates keep the ring's own turn enable,      locked bench on RTL and netlist,
       enable, stop the 32 pass turns of each range               registered a cycle ahead as ring_turn with an         the 1.5 mutants, the netlist and
       cell, and the element states fall out of step.             assertion that it equals the turn in every cycle      the routed netlist proven equal to
                                                                  (design specification, section 5.3).                  the RTL
P3     No revision values are left for metal changes    high      The 1.4 range is narrowed to 0x83 to 0xBF, and the    release history, section 1, with the
       on the 1.5 base: 0x80 to 0x82 only, which bit              1.5 base takes 0xC3 to 0xFF, told apart by bits 7:6   ID and base of every release; the
       7 reads as 1.4.                                            (interface specification, section 3.6). Release 1.6   ECO stage's no-change list on 1.5
                                                                  narrows the 1.5 range to 0xC3 to 0xDF.
P4     The planned 3.3 ns insertion is already missed   low       The plan stays against the 3.8 ns limit, and the      clock report in both modes (run
       on the base, and the power levers only add                 figure is listed with its cause where it is missed    S36), open in release 1.5 at 3.370
       delay.                                                     (integration notes, section 10).                      / 3.402 ns
P5     The low ends of the lever estimates sum to       low       The first measurement by unit and tree level sets     power tables of H7 (run W1) and L3
       6.5 mW against the 7.2 mW needed.                          the order, and a next lever is named.                 (run W4), closed by sign-off's
                                                                                                                        power check at 63.76 mW (run S36)
=====  ===============================================  ========  ====================================================  ===================================

7. Cases of the reset assertion analysis
========================================

Both resets assert asynchronously. The state that each reset keeps was
checked on release 1.5 by a listing of every path from a register that the
reset clears into that state (run Q1), by an RTL testbench that asserts
the resets at random times (run X1), and by timed runs of layout L3 that
assert them across the setup and hold windows of the gates and macro pins
on those paths (runs Z1 and Z2). Cases A1 to A4 need a transfer in wait
states at the assertion, so the rule of interface specification, section
5.4, to reset only between transfers, avoids them. None is a miss of a
limit. The fixes named for a later release would remove the rule.

=====  ===============================================  ========  ====================================================  ===================================
ID     Failing case                                     Severity  Fix                                                   Test or run
=====  ===============================================  ========  ====================================================  ===================================
A1     A core reset asserted while a TAPS write is in   medium    Interface specification 5.4 states what a reset       reset crossings, class c (Q1);
       wait states, with ACTIVE_BANK at 1. The bank               during a transfer can leave and asks the host to      make reset-test (X1); make
       select clears before the write reaches its                 reset only between transfers, or else to load both    reset-timed (Z1, Z2)
       macro, so the word replaces bank 1's word at               tap banks again. A later release can register the
       its address while bank 0 keeps the old one,                bank with the write strobe, so that the write goes
       and the bus may still answer OKAY.                         to the bank for which it was accepted.
A2     A core reset asserted within two core cycles     medium    As A1, with the seed table. A later release can       Q1, X1, Z1, Z2
       after a SEEDS write was taken clears seeds_cs              take seeds_we, like the seed_wr strobe, out of the
       and seeds_we before the macro edge. The word is            core reset.
       not written, and the bus may answer OKAY.
A3     Either reset asserted at the core edge that      medium    As A1. A later release can clear reg_req and the      Q1 (rows of u_core_regs.tap_wr,
       ends a register write's cycle can load some                acknowledge only at a core clock edge, so that a      window_addr and window_data);
       bits of the written register, and of the window            write cycle is never cut.                             Z1 and Z2, where a bus reset left
       address and data while the TAPS or SEEDS strobe                                                                  SCALE at 0x6 after a write of 0x4
       issues, so that a word at another address is                                                                     over 0x7 (8 phases at ss, 5 at ff)
       written.
A4     A bus reset asserted in the load cycle of a      medium    As A1, with the live select at its old value, its     Q1, X1, Z1, Z2
       MODE write clears mode_write and mode_lf_wdata             new value or HF. A later release can take
       together. The live select can load 0 (HF)                  mode_lf_wdata out of the bus reset.
       where the write named LF, so a bus reset alone
       can switch the core clock.
A5     Both resets asserted together while the core     medium    Repaired in release 1.7 (case C1).                    Z1 and Z2 (scenarios with both
       runs on ref_lf clear the mux enables at once,                                                                    resets)
       and the gated clocks carry pulses shorter than
       their sinks' minimum width, down to 0.394 ns at
       ss against 1.486 ns, and 0.477 ns at u_taps1
       clk0 while a TAPS write was in flight. No other
       word changed in the runs.
A6     Three focusing-stage index mutants failed only   low       The first and last element testbench places core      make first-last and the 1.5
       through the unknown power-on index. From a                 resets across the focusing of a cell and kills it     mutants from a zero start (E1)
       zero start the locked bench still kills two,               from a zero start, with every other 1.5 mutant.
       but not first_index_on_own_valid, which gives
       element 0 the index of the last load, wrong
       only after a core reset inside a sweep.
=====  ===============================================  ========  ====================================================  ===================================

8. Case of release 1.6
======================

The case below was found on release 1.5 by a host sequence that the
integration notes describe, a tap swap at the end of a survey leg. It is
repaired in the RTL of release 1.6, on a new base layout.

=====  ===============================================  ========  ====================================================  ===================================
ID     Failing case                                     Severity  Fix                                                   Test or run
=====  ===============================================  ========  ====================================================  ===================================
B1     A swap requested while running, whose code sees  high      A request that still waits when the pipeline          tap_swap of the locked bench, the
       no ping start before the leg ends, stays                   becomes idle takes effect then, and SWAP_PENDING      1.6 mutants (3 killed), sign-off
       pending through the idle pipeline and the mode             falls (interface specification, section 4).           S39 on N1
       switch. Every later TAPS and SWAP write gets
       ERROR, and a later ping start of that code
       swaps in the taps loaded for the old leg.
=====  ===============================================  ========  ====================================================  ===================================

9. Cases of release 1.7
=======================

The cases below are results of layout N1 that were worse than on L3. Each
is traced to its cause and repaired in release 1.7, on a new base layout
N4 (run record of release 1.7).

=====  ===============================================  ========  ====================================================  ===================================
ID     Failing case                                     Severity  Fix                                                   Test or run
=====  ===============================================  ========  ====================================================  ===================================
C1     Both resets asserted together while the core     medium    The enable synchronizers have no reset. Both resets   make reset-timed (Z3, Z4)
       runs on ref_lf clear the mux enables at once               clear the live select alone, and the mux returns to
       and cut a pulse at the core root (case A5). On             HF through its handshake (interface specification,
       N1 the gated clocks carried pulses down to                 section 5.3).
       0.347 ns at ss.
C2     The shift model at ss asks 0.1502 ns more hold   medium    The model writer times o21ai, o21bai and a21o cells   make handoff (F2)
       than the block needs on ahb_hsize, over the                too fast while scan_en is held at 1. Synthesis and
       model check's bound of 0.150 ns, so make                   repair leave out the OR-AND-invert family, and the
       handoff fails.                                             error left on N4 is 0.081 ns, through an a21o_1.
C3     The root's low time at ss is 6.0964 ns at        medium    The mux NANDs are nand2_8 and the reference path's    make switch-test-timed and
       81.92 MHz, shorter than on L3 (6.0986 ns),                 cells stand at fixed places, so that the rise and     switch-test-timed-98 (Y3, Y4)
       because the rise and fall delays from the                  fall delays to the root match within 1.5 ps.
       reference pin to the root differ by 7.1 ps,
       an amount that the placement sets.
=====  ===============================================  ========  ====================================================  ===================================

10. Checked and found sound
===========================

The review also recomputed the following and found them sound: the macro
area of 2.28 mm2 and the first core of 5540 x 1110 um, the band of about
270 um, port 0 facing the band in R0 and MX, the memory depths, the word
widths within the 30-bit accumulator, the 448 and 960 cycle schedules with
64 spare cycles, the delay-bank traffic, the SRAM half-cycle read, the beam
clock-to-pin times, input hold at the fast corner, the one-cycle
accumulate, the tap-word hops, the pin counts per edge and the static drop
with 3 mW for each SRAM.
