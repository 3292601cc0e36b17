# ---------------------------------------------------------------------------
# trial_t1_1_4.eco  Trial metal change T1 on release 1.4, not released
# ---------------------------------------------------------------------------
#
# ID[5] read from the spare register of cluster 11, which samples
# IRQ_ENABLE[0] xor IRQ_ENABLE[1] on hclk through the cluster's xor2, as
# on release 1.3 (trial_t1_1_3.eco). Release 1.4 still reads revision 0x02,
# so there is no revision line.
#
# The names that synthesis and the clock and reset trees give differ from
# one layout to the next, so they stand here as placeholders, and
# scripts/eco_list.tcl writes the edit list from the base layout:
#
#   @q(REGISTER)               net on Q of the register
#   @leaf(ROOT,CELL)           ungated leaf of the clock tree below ROOT,
#                              nearest to CELL
#   @branch(PORT,PREFIX,CELL)  net of the buffer tree from PORT with a
#                              load in PREFIX, nearest to CELL
#   @loads(TIE)                load pins of the tie's loaded output
#
# The bus clock tree starts at the test mux output, and hresetn is taken
# from a branch that resets AHB registers.

create_net trial_parity
connect    spare_11_xor2   A       @q(u_ahb_regs.irq_enable[0])
connect    spare_11_xor2   B       @q(u_ahb_regs.irq_enable[1])
connect    spare_11_xor2   X       trial_parity
connect    spare_11_sdfrtp D       trial_parity
connect    spare_11_sdfrtp CLK     @leaf(u_clock_root.u_bus_test_mux.u_nand_out,spare_11_sdfrtp)
connect    spare_11_sdfrtp RESET_B @branch(hresetn,u_ahb_regs.,spare_11_sdfrtp)

create_net trial_bit5
connect    spare_11_sdfrtp Q       trial_bit5
connect    @loads(u_ahb_regs.u_revision.g_bit[5].u_tie) trial_bit5
