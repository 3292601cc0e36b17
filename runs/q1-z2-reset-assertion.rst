========================================
Q1 to Z2: reset assertion on release 1.5
========================================

1. Runs
=======

Both resets assert asynchronously, and each must keep some state: rst_n
the tap and seed banks, the live clock select and the hclk registers,
hresetn every core register and bank (interface specification, section
5). The runs below check what an assertion at any point of a clock cycle
leaves in that state, on release 1.5 (layout L3, routed netlist sha256
a9ceed7d). None changes an input of the layout: ``make flow release`` in a
fresh clone at f9cd442 rebuilt L3 with final.def b1a7f2b6 and netlist
a9ceed7d.

=====  =======  ===========================================  ======================================
Run    Commit   Command                                      Checks
=====  =======  ===========================================  ======================================
Q1     2b1daf7  ``make reset-crossings``                     every path from a register that a
                                                             reset clears into the state it keeps,
                                                             each in a class, on the routed netlist
Q2     346fe44  ``make ci-reset-crossings``                  the same on the placed netlist, in CI
X1     f90dac9  ``make reset-test``                          720 resets at random times on the RTL
E1     f90dac9  ``make first-last``, ``make rtl-mutants``    first and last element of each code,
                                                             and the 1.5 mutants from a zero start
Z1     2842eea  ``make reset-timed``, slow corner            resets stepped across the setup and
                                                             hold windows on L3 with its SDF
Z2     2842eea  ``make reset-timed``, fast corner            the same at the fast corner
=====  =======  ===========================================  ======================================

2. Crossings (Q1)
=================

scripts/reset_crossings.py reads the netlist and the cells' Liberty,
propagates scan_en = 0 and test_mode = 0, and finds the registers that
each reset clears by evaluating their clear and preset pins with the
reset's ports low. The reset synchronizers (u_core_reset, u_bus_reset_sync
and u_select_reset), their bypass muxes and the two gates that combine the
resets are named as reset sources, and a clear that they do not explain
fails the run. It then lists every path from a cleared register into the
state that the reset keeps, by kind: clock (through the clock gates and
the clock mux), data and enable of a register, and clock, chip select,
write enable, mask, address and data of a macro. It also lists the paths
into relay registers, registers of the reset's own domain that have no
reset and whose outputs reach kept state, because they act while the
reset is held. Each group of paths must match a line of
tests/cases/reset_crossings_classes.txt, and each line a group. The run
took 7 s and ended as below.

::

   rst_n     cleared   445  retained   124 registers 3 macros  groups  74  paths clock 5, data 5, chip_select 5, write_enable 3, address 32, relay_clock 769, relay_data 165
   hresetn   cleared    74  retained 10311 registers 9 macros  groups  40  paths clock 229, data 42, relay_clock 215, relay_data 11
   power-on  cleared   523  retained     0 registers 0 macros  groups   0  paths none
   RESET CROSSINGS PASS

The groups are listed below by reset and class. Class a has a source
that cannot change at the assertion, class b a destination that cannot
take the change, and class c a change of kept state under the condition
named. No group qualified for class a.

=======  =====  ======  =====  ==============================================================
Reset    Class  Groups  Paths  Reason
=======  =====  ======  =====  ==============================================================
rst_n    b      5       5      synchronizer first stages on hclk, which may take either value
rst_n    b      6       20     tap reads reach only the bank being read, whose write enable is
                               low
rst_n    b      5       22     seeds_addr takes the fetch address only while the pipeline
                               runs, when no SEEDS write is accepted
rst_n    c      8       22     ACTIVE_BANK clears, so a TAPS write on its way to bank 0 goes
                               to bank 1 at the same address
rst_n    c      3       3      seeds_cs and seeds_we clear, so a SEEDS write that the core
                               has taken is lost
rst_n    c      47      912    registers without a reset that load only in a register
                               transfer's cycle: the TAPS strobe, the window, the result
hresetn  b      11      226    request payload on hclk, loaded again before the core takes it
hresetn  c      15      106    a register write in its core cycle may load some bits only,
                               and a strobe may issue with a partly loaded window
hresetn  c      9       129    request payload on the core side, loaded again before use
hresetn  c      2       33     transfer result, loaded again before it is read
hresetn  c      2       2      MODE write in its load cycle: the live select may load 0
hresetn  c      1       1      the down handshake after a core reset repeats
=======  =====  ======  =====  ==============================================================

Every class c group needs a transfer to the block in wait states at the
assertion. The clock-kind paths include the gates on enables from
cleared registers, among them the TAPS and SEEDS macros' gates, so the
gate traced in run V1 is one of a listed class, and every other gate
either clocks state that the reset clears, clocks a register without a
reset that is loaded again before use (the four-state reset check of CI
shows that no control output stays unknown after a reset), or is listed
here. The placed netlist that CI builds gives the same groups with the
same path counts (Q2). ``make reset-crossings-test`` runs the small case
tests/cases/reset_crossings_bad.v, which passes with its classes, fails
with the chip-select crossing left out and fails on an unparseable line.

3. RTL reset test (X1)
======================

tests/reset/reset_rtl_tb.sv loads both tap banks and the seed table with
distinct words, runs the pipeline, and asserts rst_n, hresetn or both at
random times, unaligned to any clock, during six activities. After each
release it compares every tap and seed word, the registers and the live
select with the rule of interface specification, section 5.4, and at the
end of each run it sends pings of both codes and checks the beams against
the model. Four runs (seeds 1 to 4, ref_hf at 10.172 and 12.207 ns) took
8 s together. No outcome broke the rule, and the end-of-run beams matched
the model (96 range cells). The outcomes are listed below.

==========  =======  ========================================================================
Activity    Resets   Outcomes
==========  =======  ========================================================================
tap read    120      every word kept
TAPS write  120      in the loading bank 67, in bank 1 14 (3 of them after OKAY), in no
                     bank 39
seed read   120      every word kept
SEEDS       120      new word 46, old word 74 (7 of them after OKAY)
register    120      after a bus reset: new value 8, old value 22, value already held 10
MODE        120      old value 33, new value the rest; under rst_n 8 writes accepted and 23
                     refused
==========  =======  ========================================================================

The TAPS write found in bank 1 after an OKAY response is case A1 of the
design review, section 7: the bus answered before rst_n cleared
ACTIVE_BANK, and the write then went to bank 1. The SEEDS write lost after
OKAY is case A2.

4. Timed runs (Z1 and Z2)
=========================

tests/reset/reset_timed_tb.sv runs the routed netlist of L3 with the SDF
of a corner, the core on ref_lf. It loads both tap banks, the seed table
and the registers through AHB, and for each scenario first measures the
delay from the reset pin to each target pin: the strobe registers'
D pins, the GATE pins of the bank gates, the macros' csb0 and web0, and
live_lf. It then asserts the reset so that the change arrives from 0.5 ns
before to 0.3 ns after the target's clock edge, in 20 ps steps, plus 12
phases spread over the cycle. After each release it checks every tap and
seed word, the registers and the live select, and every gated clock and
macro clock is held against the largest minimum pulse width of its sinks
in the Liberty of the corner (the macros' typical views at both corners).
Each run ends with a clean reset and a ping against the model. Z1 is the
slow corner (1,641 phases) and Z2 the fast one (1,410 phases), 24 minutes
together on 8 threads, with the SDF of L3 written again first (slow.sdf
sha256 003291c0, fast.sdf 4a6316e7, as before). The measured delays are
listed below.

=========================  =======  =======
Path                       ss (ns)  ff (ns)
=========================  =======  =======
rst_n to tap_wr/D          7.41     2.41
rst_n to u_taps0 GATE      7.26     2.43
rst_n to u_taps1 csb0      8.66     2.94
rst_n to u_seeds GATE      5.26     1.73
rst_n to scale_shift[0]/D  7.67     2.49
hresetn to tap_wr/D        4.46     1.40
hresetn to live_lf/D       6.10     2.11
=========================  =======  =======

The outcomes are listed below, slow and fast. Allowed outcomes are those
that the rule of interface specification, section 5.4, names for a
transfer in wait states. The bench counts a register with old and new bits
mixed as a violation, because it checks for the old or the new value only.

========  =====================  =========  =========  ========  =========  ===========
Reset     Activity               Phases     Kept       Allowed   Violation  Short pulse
========  =====================  =========  =========  ========  =========  ===========
rst_n     lanes read, bank 0     59 / 55    59 / 55    0 / 0     0 / 0      0 / 0
rst_n     lanes read, bank 1     60 / 55    60 / 55    0 / 0     0 / 0      0 / 0
rst_n     TAPS write, bank 1     200 / 128  128 / 61   72 / 67   0 / 0      0 / 0
rst_n     TAPS write, bank 0     66 / 60    28 / 32    38 / 28   0 / 0      0 / 0
rst_n     seed reads             55 / 57    55 / 57    0 / 0     0 / 0      0 / 0
rst_n     SEEDS write            123 / 107  107 / 90   16 / 17   0 / 0      0 / 0
rst_n     SCALE write            54 / 54    54 / 54    0 / 0     0 / 0      0 / 0
rst_n     register read          65 / 59    65 / 59    0 / 0     0 / 0      0 / 0
rst_n     MODE write             54 / 54    54 / 54    0 / 0     0 / 0      0 / 0
rst_n     switch pending         24 / 24    24 / 24    0 / 0     0 / 0      0 / 0
hresetn   lanes read, each bank  13 / 13    13 / 13    0 / 0     0 / 0      0 / 0
hresetn   TAPS write, each bank  66 / 60    28 / 32    38 / 28   0 / 0      0 / 0
hresetn   seed reads             13 / 13    13 / 13    0 / 0     0 / 0      0 / 0
hresetn   SEEDS write            77 / 63    42 / 36    35 / 27   0 / 0      0 / 0
hresetn   SCALE write            54 / 54    14 / 25    32 / 24   8 / 5      0 / 0
hresetn   register read          65 / 59    65 / 59    0 / 0     0 / 0      0 / 0
hresetn   MODE write             54 / 54    23 / 35    31 / 19   0 / 0      0 / 0
hresetn   switch pending         24 / 24    24 / 24    0 / 0     0 / 0      0 / 0
both      TAPS write, bank 1     200 / 128  129 / 61   71 / 67   0 / 0      957 / 222
both      SEEDS write            123 / 107  107 / 90   16 / 17   0 / 0      413 / 248
both      MODE write             54 / 54    54 / 54    0 / 0     0 / 0      0 / 0
both      lanes read, bank 0     59 / 55    59 / 55    0 / 0     0 / 0      649 / 99
========  =====================  =========  =========  ========  =========  ===========

Every ping matched the model. hresetn reaches none of the pins of the
lanes' and seeds' reads, so those runs have spread phases only. The
findings are these.

* A bus reset that meets the edge ending a SCALE write's core cycle
  leaves SCALE with old and new bits mixed: 0x6 after a write of 0x4 over
  0x7 (ss, 196,822.75 ns, phase 13). In that phase reg_req fell
  2.59 ns after hresetn, scale_shift[1]/D returned to its old value
  0.507 ns before the edge and scale_shift[0]/D 0.128 ns before it, and
  bit 0 took the new value while bit 1 kept the old one. This is case A3
  of the design review, and the interface specification, section 5.4,
  calls such a register undefined. The bench's verdict stays a
  violation, and ``make reset-timed`` ends with exit 1 for it.
* Both resets together, with the core on ref_lf, put short pulses on the
  gated clocks of 42 to 56 gates, the sequencer's history-write gates
  and their copies first. The shortest was 0.394 ns high at
  clockgate$_613_copy341 (ss, limit 1.486 ns) and 0.208 ns low at
  clockgate$_565_copy266 (ff). One reached a macro: u_taps1 clk0 high
  0.477 ns against 0.8955 ns (ss, 570,199.77 ns), while a TAPS write was
  in flight. The power-on reset clears the mux enables at once (case A5).
  With the select already on HF, as in the MODE scenario, no pulse is
  short.
* A TAPS write that rst_n meets with ACTIVE_BANK at 1 went to u_taps1 in
  57 of 200 phases at ss, with an ERROR response, and seed writes were
  lost after an OKAY response in 31 phases at ss and 28 at ff (cases A1
  and A2).

Timing checks at the target cells (tap_wr, seed_wr, the window gate
clockgate$_485, the bank gates and macros, live_lf and the result gate
clockgate$_490) fire in the swept phases, as intended. The simulation
keeps a value there, so these phases stand for a register that may be
metastable in silicon; the listing of section 2 covers what it can
reach. The synchronizer first stages report 2,223 checks at ss and 758 at
ff, and 4,044 and 1,676 other checks fall inside phases, most on the
history-write gates of the V1 case and the lane gates.

The checks were seen to fail on bad input: a word changed by the bench
after a reset (+tamper_phase), a pulse of 0.4 ns on a test net against
0.8955 ns (+pulse_selftest), a missing netlist, an unknown activity, an
SDF with one instance renamed, and a netlist without a clock gate or a
macro for the monitor generator.

5. First and last element (E1)
==============================

tests/focus/first_last_tb.sv runs one active element at a time, the first
and the last of each side and code (elements 0, 7, 8 and 15 of codes 0
and 1), with 17 core resets placed around the focusing of a cell, and
checks every beam word against the model. ``make first-last`` passed all
eight cases, 163 words each. tests/cases/release_1_5_first_last_mutants.txt
runs every mutant of the 1.5 list against it from a zero start (the
runner's ``start zero`` line) and ended as below in 96 s.

::

   MUTANTS PASS: 39 killed, 11 equivalent survived

Of the three index mutants that the locked bench kills through the unknown
power-on index, two are still killed by it from a zero start
(index_on_own_valid through a wrong beam_index, index_stuck_off through
range cells that never arrive). The third, first_index_on_own_valid, gives
element 0 the index of the last load, which is wrong only after a core
reset inside a sweep. The directed bench kills it through those resets:
"beam word 1 of a cell carries beam_index 0" in case c0_e0.

6. Not done or not checked
==========================

* The crossing listing is structural. It treats any register output as
  able to change at the assertion and does not follow a relay register's
  own relays. Test mode is not analysed.
* X1 is zero-delay RTL, so it cannot show a partly loaded register; the
  listing and the timed runs stand for that.
* The timed runs model no metastable register: a timing check only
  reports, and the SRAM models take an unknown control as no access. A
  word written at a partly loaded address therefore cannot show in them.
  They keep the core on ref_lf, since the longest path from rst_n to a
  target pin (8.66 ns at ss) does not fit in 0.7 of an HF period, which
  the bench needs to place its assertions. Writes of CONTROL and
  SEGMENT_CELLS were not swept, the power-on set covers four activities,
  and every MODE write that rst_n met in Z1 and Z2 ended with ERROR.
* The zero start of E1 uses the simulator's fast two-state form, which
  the simulator marks as a trial.
* CORE_STATUS.BUSY does not show the bank clear after a core reset, which
  the integration notes, section 5.3, said it did. The notes now say so;
  the timed bench waits 530 core cycles instead.
