# ---------------------------------------------------------------------------
# trial_t1.eco  Trial metal change on release 1.1, not released
# ---------------------------------------------------------------------------
#
# Revision 0x02, and ID[5] read from the spare register of cluster 11,
# which samples IRQ_ENABLE[0] xor IRQ_ENABLE[1] on hclk through the
# cluster's xor2. Clock and reset come from the nearest hclk leaf and the
# nearest branch of hresetn that reaches the AHB registers. The RTL
# changed the same way is trial_t1.patch.
#
# One edit a line (create_net, connect, disconnect, revision); names are
# those of the layout database.

revision 0x02

create_net trial_parity
connect    spare_11_xor2   A       u_ahb_regs.irq_enable[0]
connect    spare_11_xor2   B       u_ahb_regs.irq_enable[1]
connect    spare_11_xor2   X       trial_parity
connect    spare_11_sdfrtp D       trial_parity
connect    spare_11_sdfrtp CLK     clknet_leaf_18__00820_
connect    spare_11_sdfrtp RESET_B net7161

create_net trial_bit5
connect    spare_11_sdfrtp Q       trial_bit5
connect    _18477_         B       trial_bit5
