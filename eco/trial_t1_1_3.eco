# ---------------------------------------------------------------------------
# trial_t1_1_3.eco  Trial metal change T1 on release 1.3, not released
# ---------------------------------------------------------------------------
#
# ID[5] read from the spare register of cluster 11, which samples
# IRQ_ENABLE[0] xor IRQ_ENABLE[1] on hclk through the cluster's xor2. Clock
# and reset come from the nearest hclk leaf and the nearest branch of
# hresetn that reaches the AHB registers. In the RTL this is the
# ahb_regs.sv part of trial_t1.patch, which was written against 1.1.
#
# There is no revision line. Release 1.3 already reads revision 0x02, the
# value that T1 set on release 1.1.
#
# One edit a line (create_net, connect, disconnect, revision); names are
# those of the layout database.

create_net trial_parity
connect    spare_11_xor2   A       u_ahb_regs.irq_enable[0]
connect    spare_11_xor2   B       u_ahb_regs.irq_enable[1]
connect    spare_11_xor2   X       trial_parity
connect    spare_11_sdfrtp D       trial_parity
connect    spare_11_sdfrtp CLK     clknet_leaf_4__00820_
connect    spare_11_sdfrtp RESET_B net1031

create_net trial_bit5
connect    spare_11_sdfrtp Q       trial_bit5
connect    _10100_         B       trial_bit5
