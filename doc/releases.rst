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
=======  ========  ============  ======  ====  ===========  ====================

Release 1.0 has no revision field. ID[7:0] reads 0x01 in release 1.1 as
built and 0x02 after the metal change of release 1.2. Releases 1.3, 1.4
and 1.5 change no register, port or function of release 1.2 and keep its
ID. The grade of release 1.4 is a property of the SoC's clocking and part
number, which software already knows. Later metal changes take revisions
from 0x03 to 0x7F on the 1.3 base, from 0x83 to 0xBF on the 1.4 base and
from 0xC3 to 0xFF on the 1.5 base, so that bits 7:6 of the revision tell
the bases apart (interface specification, section 3.6).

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

5. Release 1.3
==============

Release 1.3 is commit a97d22a, signed off by run S31 on layout G11
(final.def 95a195d2). It is a new base layout of the release 1.2 function
that recovers power by clock gating. The ports, outline, pins, macro
places, spare clusters and revision ties are those of release 1.2.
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

6. Release 1.4
==============

Release 1.4 is commit e70e22c, signed off by run S34 on layout H7
(final.def d6a1a791). It is a new base layout of the release 1.3 function
for the 98.304 MHz HF grade (ref_hf at 10.172 ns), and it also runs at
the 81.92 MHz grade. The outline, die area, pins, macro rows, spare
clusters and revision ties are those of release 1.3.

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

7. Release 1.5
==============

Release 1.5 is commit 1ad2298, signed off by run S36 on layout L3
(final.def b1a7f2b6). It is a new base layout of the release 1.4 function
that brings the power on the sustained HF workload at 10.172 ns from
74.67 mW to 63.76 mW, within the 67.5 mW budget of the release 1.3 part.
The function, register map, ID, grades, outline, die area, pins, macro
rows, spare clusters and revision ties are those of release 1.4.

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
that followed 1ad2298 add documents and run records and change no input
of the layout.

The repeated code of release 1.4 stays as it was. The generator of the
power table repeats the error and file-reading functions of the register
activity generator, so that each generator stands alone in runs/.
