==================
Umpqua-RLP run log
==================

1. Runs
=======

Every layout run that decided something is listed below, failed ones too.
Slacks are at the slow corner (ss_100C_1v60) with the implementation
constraints, ideal clocks and estimated wires unless the stage says
otherwise. Each run with a record has its own file in this folder.

====  ==========  ==================  ==========  =========  ==========  ===========  ========  =====  ==========  =========  ==============================
Run   Source      Stage reached       WNS hf ns   WNS lf ns  TNS ns      Hold ns      Overflow  DRC    Util %      Die mm2    Record
====  ==========  ==================  ==========  =========  ==========  ===========  ========  =====  ==========  =========  ==============================
P1    stand-in    detailed placement  +0.437      +1.250     0           not run      not run   --     45.5        --         none (stub RTL, flow bring-up)
P2    63dab38 wt  detailed placement  +0.318      +0.520     0           not run      not run   --     --          --         p2-p5-first-placement.rst
P3    63dab38 wt  detailed placement  +0.385      +0.845     0           not run      28 edges  --     --          --         p2-p5-first-placement.rst
P4    63dab38 wt  detailed placement  +0.251      +0.939     0           not run      not run   --     --          --         p2-p5-first-placement.rst
P5    63dab38 wt  detailed placement  -0.248      -0.248     -0.496      not run      not run   --     --          --         p2-p5-first-placement.rst
P6    63dab38 wt  detailed placement  +0.280      +0.672     0           not run      0         --     46.77       --         p2-p5-first-placement.rst
P7    63dab38 wt  detailed placement  +0.399      +0.496     0           not run      0         --     46.90       --         p7-p9-lane-placement.rst
P8    fc92a9f     detailed placement  +0.092      +0.407     0           not run      0         --     46.76       --         p7-p9-lane-placement.rst
P9    e3056e9 wt  detailed placement  +0.989      +1.272     0           not run      0         --     46.87       --         p7-p9-lane-placement.rst
P10   96034fa     detailed placement  +0.989      +1.272     0           not run      0         --     46.87       6.2747     none (CI run in a fresh clone, same as P9)
P11   88ae666     detailed placement  +0.976      +1.272     0           not run      0         --     46.89       6.2747     none (CI run, eight scan chains stitched)
C3    eb61f75 wt  clock tree          +0.060      +0.060     0           -1.353       not run   --     --          6.2747     c1-c5-clock-tree.rst
C4    12c4b6d wt  detailed routing    --          --         --          --           0         0      --          6.2747     c1-c5-clock-tree.rst
C5    3ac93d5     detailed routing    +0.408      +0.408     0           +0.101       0         0      --          6.2747     c1-c5-clock-tree.rst
S2    3ac93d5     sign-off            -0.552      -0.552     -0.552      -5.063       0         1      --          6.2747     s1-s3-first-signoff.rst
S3    bddc958     sign-off            +0.703      +1.060     0           +0.060       0         0      47.22       6.2747     s1-s3-first-signoff.rst
C6    e074e14 wt  clock tree          +0.117      +0.117     0           +0.100       not run   --     --          6.2747     c6-c15-closure.rst
C7    e074e14 wt  detailed routing    +0.309      +0.309     0           +0.106       1,946     1      --          6.2747     c6-c15-closure.rst
C8    e074e14     detailed routing    +0.945      +0.945     0           +0.101       391       0      --          6.2747     c6-c15-closure.rst
S4    e074e14     sign-off, some      +0.778      --         --          +0.004       --        --     --          6.2747     c6-c15-closure.rst
C9    f5ce68f     detailed routing    +0.824      +0.824     0           +0.101       441       0      47.15       6.2747     c6-c15-closure.rst
S5    f5ce68f     sign-off, some      +0.590      --         --          -0.079       --        --     47.15       6.2747     c6-c15-closure.rst
C10   bbc2080 wt  detailed routing    +0.675      +0.675     0           +0.101       372       0      --          6.2747     c6-c15-closure.rst
S6    bbc2080 wt  sign-off, some      +0.340      --         --          -0.091       --        --     --          6.2747     c6-c15-closure.rst
C11   bbc2080 wt  detailed routing    +0.275      +0.275     0           +0.103       754       0      --          6.2747     c6-c15-closure.rst
C12   0fdcf5c wt  detailed routing    --          --         --          --           466       2      --          6.2747     c6-c15-closure.rst
C13   0fdcf5c     ECO and fill        --          --         --          --           210       0      --          6.2747     c6-c15-closure.rst
S7    0fdcf5c     sign-off, some      -1.826      --         --          +0.083       --        --     --          6.2747     c6-c15-closure.rst
C14   0fdcf5c wt  ECO and fill        --          --         --          --           210       0      --          6.2747     c6-c15-closure.rst
S8    0fdcf5c wt  sign-off, some      +0.937      --         0           +0.128       --        --     --          6.2747     c6-c15-closure.rst
C15   23d2c56     ECO and fill        --          --         --          --           210       0      --          6.2747     c6-c15-closure.rst
S9    23d2c56     sign-off, some      +0.937      --         0           +0.128       --        --     --          6.2747     c6-c15-closure.rst
S10   23d2c56     sign-off, record    +0.937      --         0           +0.128       --        --     47.30       6.2747     none (writes runs/signoff.csv)
S11   d15d239     sign-off            +0.937      --         0           +0.128       --        0      47.30       6.2747     s11-s12-closing-signoff.rst
S12   e7db40f     sign-off, release   +0.937      --         0           +0.128       --        0      47.30       6.2747     s11-s12-closing-signoff.rst
C16   2b80edd wt  ECO and fill        --          --         --          --           92        0      --          6.2746     c16-c19-release-1-1.rst
S13   2b80edd wt  sign-off, some      +0.122      --         0           +0.065       --        --     --          6.2746     c16-c19-release-1-1.rst
C17   2b80edd wt  ECO and fill        --          --         --          --           94        0      --          6.2746     c16-c19-release-1-1.rst
S14   2b80edd wt  sign-off, some      -0.977      --         -0.977      +0.121       --        --     --          6.2746     c16-c19-release-1-1.rst
C18   2b80edd wt  ECO and fill        --          --         --          --           94        0      --          6.2746     c16-c19-release-1-1.rst
S15   2b80edd wt  sign-off, some      +0.184      --         0           +0.120       --        --     --          6.2746     c16-c19-release-1-1.rst
C19   e83d87a     ECO and fill        --          --         --          --           94        0      --          6.2746     c16-c19-release-1-1.rst
S16   e83d87a     sign-off, some      +0.181      --         0           +0.120       --        --     --          6.2746     c16-c19-release-1-1.rst
S17   8593782     sign-off, record    +0.181      --         0           +0.120       --        --     47.35       6.2746     c16-c19-release-1-1.rst
S18   9dcbf3d     sign-off            +0.181      --         0           +0.120       --        0      47.35       6.2746     c16-c19-release-1-1.rst
T1    e79f553     metal-only ECO      --          --         --          --           --        0      47.35       6.2746     t1-trial-metal-change.rst
S19   e79f553     sign-off, some      +0.180      --         0           +0.120       --        --     --          6.2746     t1-trial-metal-change.rst
S20   e79f553     sign-off, lvs, drc  --          --         --          --           --        0      --          6.2746     t1-trial-metal-change.rst
M0    938a95a wt  metal-only ECO      +0.156      +0.156     0           +0.329       --        0      47.35       6.2746     m1-release-1-2.rst
D1    938a95a wt  metal-only ECO      -0.023      -0.023     -0.023      +0.105       --        0      --          6.2746     m1-release-1-2.rst
D2    938a95a wt  metal-only ECO      +0.109      +0.109     0           +0.105       --        0      47.35       6.2746     m1-release-1-2.rst
S21   938a95a wt  sign-off, some      +0.139      --         0           +0.023       --        --     47.35       6.2746     m1-release-1-2.rst
K1    938a95a wt  metal-only ECO      +0.123      +0.123     0           +0.572       --        0      --          6.2746     m1-release-1-2.rst
M1    938a95a wt  metal-only ECO      +0.109      +0.109     0           +0.293       --        0      47.35       6.2746     m1-release-1-2.rst
S22   938a95a wt  sign-off, record    +0.139      --         0           +0.120       --        --     47.35       6.2746     none (writes runs/signoff.csv)
S23   3695fe1     sign-off            +0.139      --         0           +0.120       --        0      47.35       6.2746     m1-release-1-2.rst
S24   17e7e9e     sign-off            +0.139      --         0           +0.120       --        0      47.35       6.2746     m1-release-1-2.rst
S25   17e7e9e     sign-off, release   +0.139      --         0           +0.120       --        0      47.35       6.2746     m1-release-1-2.rst
G1    bc369b3 wt  synthesis           --          --         --          --           --        --     --          --         g1-s31-release-1-3.rst
G2    1c6bbb0 wt  clock tree          -0.233      -0.233     --          +0.100       --        --     --          6.2746     g1-s31-release-1-3.rst
G3    1c6bbb0 wt  clock tree          +0.493      +0.493     0           +0.099       --        --     --          6.2746     g1-s31-release-1-3.rst
G4    1c6bbb0 wt  synthesis           --          --         --          --           --        --     --          --         g1-s31-release-1-3.rst
G5    1c6bbb0 wt  clock tree          +0.734      +0.734     0           +0.099       --        --     --          6.2746     g1-s31-release-1-3.rst
G6    1c6bbb0 wt  clock tree          +0.946      +0.946     0           +0.100       --        --     --          6.2746     g1-s31-release-1-3.rst
G7    1c6bbb0 wt  ECO and fill        +0.724      +0.724     0           +0.123       --        0      --          6.2746     g1-s31-release-1-3.rst
S26   1c6bbb0 wt  sign-off, some      -0.951      --         -0.951      -0.245       --        --     --          6.2746     g1-s31-release-1-3.rst
G8    1c6bbb0 wt  ECO and fill        +0.644      +0.644     0           +0.150       --        0      --          6.2746     g1-s31-release-1-3.rst
S27   1c6bbb0 wt  sign-off, some      +0.673      --         0           +0.120       --        --     --          6.2746     g1-s31-release-1-3.rst
G9    1c6bbb0 wt  ECO and fill        +0.641      +0.641     0           +0.137       --        0      --          6.2746     g1-s31-release-1-3.rst
S28   1c6bbb0 wt  sign-off, some      +0.517      --         0           +0.119       --        --     --          6.2746     g1-s31-release-1-3.rst
G10   1c6bbb0 wt  ECO and fill        +0.605      +0.605     0           +0.134       --        0      --          6.2746     g1-s31-release-1-3.rst
S29   1c6bbb0 wt  sign-off, some      +0.565      --         0           +0.121       --        --     --          6.2746     g1-s31-release-1-3.rst
G11   1c6bbb0 wt  ECO and fill        +0.604      +0.604     0           +0.105       --        0      --          6.2746     g1-s31-release-1-3.rst
S30   1c6bbb0 wt  sign-off, some      +0.495      --         0           +0.122       --        --     --          6.2746     g1-s31-release-1-3.rst
S31R  1c6bbb0 wt  sign-off, record    +0.495      --         0           +0.122       --        --     46.65       6.2746     none (writes runs/signoff.csv)
S31   a97d22a     sign-off            +0.495      --         0           +0.122       --        0      46.65       6.2746     g1-s31-release-1-3.rst
S32   da5ca62 wt  sign-off, some      -1.540      +0.886     -216.1      +0.122       --        --     46.65       6.2746     h1-s34-release-1-4.rst
H1    da5ca62 wt  ECO and fill        -0.339      --         --          +0.100       --        0      --          6.2746     h1-s34-release-1-4.rst
H2    da5ca62 wt  clock tree          -1.925      -1.925     --          +0.100       --        --     --          6.2746     h1-s34-release-1-4.rst
H3    da5ca62 wt  ECO and fill        -0.085      --         --          +0.120       --        0      --          6.2746     h1-s34-release-1-4.rst
H4    da5ca62 wt  ECO and fill        +0.131      +0.131     0           +0.121       --        0      --          6.2746     h1-s34-release-1-4.rst
H5    da5ca62 wt  clock tree          --          --         --          --           --        --     --          6.2746     h1-s34-release-1-4.rst
H6    da5ca62 wt  ECO and fill        +0.108      +0.108     0           +0.125       --        0      --          6.2746     h1-s34-release-1-4.rst
H7    1e13571 wt  ECO and fill        +0.221      +0.221     0           +0.122       --        0      --          6.2746     h1-s34-release-1-4.rst
H8    1e13571 wt  ECO and fill        +0.158      +0.158     0           +0.123       --        0      --          6.2746     h1-s34-release-1-4.rst
H9    1e13571 wt  ECO and fill        +0.221      +0.221     0           +0.122       --        0      --          6.2746     none (H7 rebuilt, final.def the same)
S33   825f45b wt  sign-off, record    +0.171      --         0           +0.113       --        --     46.72       6.2746     none (writes runs/signoff.csv)
S34   e70e22c     sign-off            +0.171      --         0           +0.113       --        0      46.72       6.2746     h1-s34-release-1-4.rst
L1    df79b75 wt  ECO and fill        +0.029      +0.029     0           +0.107       --        0      --          6.2746     l1-s36-release-1-5.rst
L2    e1136f0 wt  ECO and fill        +0.087      +0.087     0           +0.118       --        0      --          6.2746     l1-s36-release-1-5.rst
L3    e1136f0 wt  ECO and fill        +0.075      +0.075     0           +0.118       --        0      --          6.2746     l1-s36-release-1-5.rst
L4    e1136f0 wt  ECO and fill        +0.029      +0.029     0           +0.117       --        0      --          6.2746     l1-s36-release-1-5.rst
L5    e1136f0 wt  ECO and fill        +0.282      +0.282     0           +0.117       --        0      --          6.2746     l1-s36-release-1-5.rst
S35   4dc8fbe wt  sign-off, record    +0.133      --         0           +0.104       --        --     46.48       6.2746     none (writes runs/signoff.csv)
S36   1ad2298     sign-off            +0.133      --         0           +0.104       --        0      46.48       6.2746     l1-s36-release-1-5.rst
N1    0ada162     ECO and fill        +0.282      +0.282     0           +0.124       --        0      --          6.2746     n1-s39-release-1-6.rst
S37   a04a1df wt  sign-off            +0.355      --         0           +0.121       --        0      46.46       6.2746     n1-s39-release-1-6.rst
S38   a04a1df wt  sign-off, record    +0.355      --         0           +0.121       --        --     46.46       6.2746     none (writes runs/signoff.csv)
S39   7dd651e     sign-off            +0.355      --         0           +0.121       --        0      46.46       6.2746     n1-s39-release-1-6.rst
N2a   fe56f2c wt  ECO and fill        --          --         --          --           --        --     --          6.2746     n2-s45-release-1-7.rst
N2b   fe56f2c wt  ECO and fill        --          --         --          --           --        --     --          6.2746     n2-s45-release-1-7.rst
N2c   fe56f2c wt  ECO and fill        --          --         --          --           --        --     --          6.2746     n2-s45-release-1-7.rst
N2    94dfd2f     ECO and fill        -0.008      -0.008     --          +0.149       --        0      --          6.2746     n2-s45-release-1-7.rst
S40   94dfd2f wt  sign-off, record    +0.100      --         0           +0.119       --        --     --          6.2746     none (writes runs/signoff.csv)
S41   694a9b6     sign-off            +0.100      --         0           +0.119       --        0      46.54       6.2746     n2-s45-release-1-7.rst
N3    64c9930     ECO and fill        +0.081      +0.081     --          +0.116       --        0      --          6.2746     n2-s45-release-1-7.rst
S42   64c9930 wt  sign-off, record    +0.097      --         0           +0.112       --        --     --          6.2746     none (writes runs/signoff.csv)
S43   8d6403b     sign-off, stopped   --          --         --          --           --        --     --          6.2746     n2-s45-release-1-7.rst
N4    7a5be14     ECO and fill        +0.103      +0.103     --          +0.150       --        0      --          6.2746     n2-s45-release-1-7.rst
S44   7a5be14 wt  sign-off, record    +0.165      --         0           +0.128       --        --     --          6.2746     none (writes runs/signoff.csv)
S45   53f4150     sign-off            +0.165      --         0           +0.128       --        0      46.49       6.2746     n2-s45-release-1-7.rst
====  ==========  ==================  ==========  =========  ==========  ===========  ========  =====  ==========  =========  ==============================

"wt" marks a run on the working tree of the commit named, while the
constraints were still being written or the change was being tried.
"sign-off, record" is the bench, size, placement, routing, slack, power,
exceptions and constrained checks on C15 (S10), from whose reports
scripts/write_record.py wrote runs/signoff.csv before the closing run (the
exceptions and constrained checks ran again at commit 809e759, after
four unmatched bounds left the constraints). "sign-off, some" marks a
sign-off run of some checks only (slack,
electrical and clocks, with sdc in S4), whose slacks are the worst over
every mode and corner. From C13 on the layout is routed, repaired on its
extracted parasitics and filled. S17 is the same set on C19, from whose
reports scripts/write_record.py wrote runs/signoff.csv for
release 1.1 (c16-c19-release-1-1.rst, section 3). T1 is a trial metal
change on a copy of C19, whose routing is the only change, and S19 and
S20 are the sign-off runs on it. For the clock-tree runs the slacks
are the worst over both corners after repair, as the clock stage reports
them (C5 gives one figure for both modes), and DRC is the router's own
count after fill. M0 to M1 (K1 and the D runs included) are runs of the
ECO stage on C19 with an edit list each; their slacks are the stage
check's, the worst of paths through the touched nets in modes hf, lf and
shift on the stage's own extraction, and hold is at the fast corner. M1
is the layout of release 1.2; S21 to S25 are sign-off runs on D2 and M1,
S22 wrote runs/signoff.csv for release 1.2, S24 repeated S23 on
another machine, and S25 applied the release bars to S24's layout. G1 to
G11 are the runs of release 1.3, a new base layout with clock gates; for
the clock-tree runs among them the slacks are those of the clock stage
(both corners, after repair), and for the routed ones the routed repair's
estimate after it (final.def, both corners). S26 to S30 are sign-off runs of
power, slack, clocks and electrical on them, S31R the record set on G11,
which wrote runs/signoff.csv for release 1.3, and S31 the closing run.
S32 is sign-off's slack, clocks, crossings, constrained and electrical
checks on G11 with ref_hf at 10.172 ns. H1 to H9 are the layout runs of
release 1.4: their slacks are the routed repair's estimate after it
(both corners), those of H1 and H3 the flow's own extraction of the final
layout, that of H2 the clock stage's, and H5 stopped at the tree. S33 is
the record set on H9 (= H7), which wrote runs/signoff.csv for release 1.4,
and S34 the closing run. R1 and R2 (make grade-timing at 12.207 and
10.172 ns) and W1 to W3 (make power: H7 at 10.172 and 12.207 ns, G11 at
12.207 ns) are the project's own runs on the release layout, recorded in
h1-s34-release-1-4.rst. L1 to L5 are the layout runs of release 1.5,
with the routed repair's estimate after it (both corners); L3 was rebuilt
from commit 4dc8fbe with the same netlist and is the release layout. S35
is the record set on L3, which wrote runs/signoff.csv for release 1.5,
and S36 the closing run. R3 and R4 (make grade-timing at 12.207 and
10.172 ns) and W4 to W9 (make power: L3 at 10.172 ns, LF, idle and
12.207 ns, H7 LF and idle) are the project's own runs, recorded in
l1-s36-release-1-5.rst. V1 is the timed switch test at 98.304 MHz on L3
at the fast corner again, with the core reset and a sequencer gate
traced (make switch-trace-98, v1-switch-trace-l3.rst). Q1 (make
reset-crossings), Q2 (the same on the placed netlist in CI), X1 (make
reset-test), E1 (make first-last and the 1.5 mutants from a zero start),
and Z1 and Z2 (make reset-timed at the slow and fast corner) check the
reset assertion on L3 and are recorded in q1-z2-reset-assertion.rst.
N1 is the layout of release 1.6, a new base built by the flow of L3 from
the RTL with the swap rule repaired, with the routed repair's estimate
after it (both corners). S37 is ``make signoff`` on N1 in the working
tree, which failed only the record check against the figures of L3, S38
the record set on N1, which wrote runs/signoff.csv for release 1.6, and
S39 the closing run. W10 to W13 (make power: N1 at 10.172 and 12.207 ns,
LF and idle), R5 and R6 (make grade-timing at 12.207 and 10.172 ns), Y1
and Y2 (the timed switch tests at 81.92 and 98.304 MHz), Q3 (make
reset-crossings on N1), F1 (make handoff on N1) and K2 (the ECO stage's
three lists on N1) are the project's own runs, recorded in
n1-s39-release-1-6.rst.
N2a to N3 are trial layouts of release 1.7 and N4 its layout, built from
the repaired clock mux, reference path, pin places and cell list; the
trials' figures were not kept beyond those of the run record. S40 and S42
are the record sets on N2 and N3, S41 the closing run of N2, which failed
on the clock check, and S43 that of N3, stopped when its hand-off check
showed an error of the model writer. S44 is the record set on N4, which
wrote runs/signoff.csv for release 1.7, and S45 the closing run. W14 to
W17 (make power at 10.172 and 12.207 ns, LF and idle), R7 and R8 (make
grade-timing at 12.207 and 10.172 ns), Y3 and Y4 (the timed switch
tests), Z3 and Z4 (make reset-timed at ss and ff), Q4 (make
reset-crossings), F2 (make handoff) and K3 (the ECO stage's three lists)
are the project's own runs on N4, first made on N2. V2 (make
switch-trace-98 with the trace module of N2) ran on N2 and Z5 (two TAPS
scenarios of make reset-timed at ss) on N1. All are recorded in
n2-s45-release-1-7.rst.

Overflow is that of a global route run on the placed database. DRC is counted after detailed routing only.
