==========================================
Trial metal change T1 (runs T1, S19, S20)
==========================================

1. Change
=========

T1 tries the metal-only ECO stage on a copy of layout C19 (release 1.1)
and is not released. Its edit list, eco/trial_t1.eco, sets the revision
field to 0x02 and reads ID[5] from the spare register of cluster 11
(spare_11_sdfrtp), which samples IRQ_ENABLE[0] xor IRQ_ENABLE[1] through
the cluster's xor2 on hclk. Clock and reset come from the nearest hclk
leaf (clknet_leaf_18__00820_) and the nearest branch of hresetn that
reaches the AHB registers (net7161). eco/trial_t1.patch changes the RTL
the same way. ``make eco-trial`` at commit e79f553 ran every step below.

========================================  ===================================================
Step                                      Result
========================================  ===================================================
edits                                     revision 0x01 to 0x02 (loads of bits 0 and 1 moved
                                          to the other output of their ties), 9 connects,
                                          2 new nets
routing                                   10 nets routed again, no other wire moved, router,
                                          DRC and antenna violations 0
cells                                     375,780 compared, none added, removed, moved,
                                          resized or turned
equivalence with the changed RTL          EQUIVALENT, 24 s (37 unloaded spares let off)
base layers against the release GDS       BASE LAYERS MATCH, 29 layer and datatype pairs
                                          below mcon, 127 s
core clocks (clock report, extracted)     3.520 ns hf and 3.536 ns lf at ss, skew 0.469 ns,
                                          as on C19
hclk (sign-off clocks check)              mean arrival 3.169 to 3.175 ns at ss; the new
                                          register arrives at 3.302 ns, 0.127 ns from the
                                          port mean (limit 0.6 ns)
========================================  ===================================================

2. Sign-off
===========

S19 is ``signoff run signoff/umpqua_rlp.toml -D layout=build/eco_trial_t1
--only slack,electrical,clocks`` with its own --out. S20 runs the lvs and
drc checks on the same layout, also with its own --out.

::

   FAIL  electrical   22 of 28 items passed, 353 s
           fail slew/hf/ss_100C_1v60: 14 pins over; worst spare_11_xor2/B 1.419 ns (at most 0.75)
           fail slew/hf/tt_025C_1v80: 14 pins over; worst spare_11_xor2/B 0.8698 ns (at most 0.75)
   PASS  slack        78 of 78 items passed, 355 s
   PASS  clocks       21 of 21 items passed, 671 s
   figures: period_ns=12.207 setup_slack_ns=0.18039 hold_slack_ns=0.11989

S20 ended as below (SIGNOFF PARTIAL, since it ran two checks).

::

   PASS  drc          3 of 3 items passed, 3824 s
           note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 4909 s

Setup and hold slack are within 1 ps of C19's. The electrical miss is
the trial's own. Cluster 11 lies about 200 um from the AHB registers, and
the three data nets that the change lengthens are each driven by a
drive-1 register: IRQ_ENABLE[1] (671 um and 109 fF after the change,
1.414 ns of slew at ss), IRQ_ENABLE[0] (1.350 ns) and the spare
register's own output to the read logic (1.337 ns). A released change
would take its inputs from nets with stronger drivers and buffer the
spare register's output with the cluster's buf_4. The stage ran no
electrical check at commit e79f553, so the sign-off run was the one that
found such a load. Since release 1.2 the stage checks slew, load and
slack on every touched net before it writes anything, and stops this
edit list (run K1, runs/m1-release-1-2.rst).
