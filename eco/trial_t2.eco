# ---------------------------------------------------------------------------
# trial_t2.eco  Trial metal change T2, a load no placement can carry
# ---------------------------------------------------------------------------
#
# The xor2 of cluster 12 inverts IRQ_ENABLE[2] (B stays on the cluster's
# HI tie) and drives 41 spare inputs in clusters 9, 12, 14, 16, 17 and 18.
# The ECO check must stop it on every base layout, because the input pins
# alone load the xor2_1 output past its Liberty max_capacitance at every
# corner, and wire can only add to that:
#
#   corner   pins (pF)   limit (pF)   ratio
#   ss       0.1597      0.0458       3.49
#   tt       0.1593      0.0769       2.07
#   ff       0.1604      0.1062       1.51
#
# The pin capacitances are those of the sky130_fd_sc_hd Liberty files:
# inv_4 A, inv_2 A and the four a22o inputs in cluster 12, and the same
# with xor2 A in each of the other five. The loads' outputs are open, so
# the check also finds no timed path through the net, which stops it on
# any layout as well. Slew on the net and on the IRQ_ENABLE[2] branch
# depends on the placement.
#
# The register net is a placeholder for scripts/eco_list.tcl, as in
# trial_t1_1_4.eco.

create_net trial_load
connect    spare_12_xor2     A       @q(u_ahb_regs.irq_enable[2])
connect    spare_12_xor2     X       trial_load

# Cluster 12
connect    spare_12_inv_4    A       trial_load
connect    spare_12_inv_2    A       trial_load
connect    spare_12_a22o     A1      trial_load
connect    spare_12_a22o     A2      trial_load
connect    spare_12_a22o     B1      trial_load
connect    spare_12_a22o     B2      trial_load

# Cluster 9
connect    spare_9_inv_4     A       trial_load
connect    spare_9_inv_2     A       trial_load
connect    spare_9_xor2      A       trial_load
connect    spare_9_a22o      A1      trial_load
connect    spare_9_a22o      A2      trial_load
connect    spare_9_a22o      B1      trial_load
connect    spare_9_a22o      B2      trial_load

# Cluster 14
connect    spare_14_inv_4    A       trial_load
connect    spare_14_inv_2    A       trial_load
connect    spare_14_xor2     A       trial_load
connect    spare_14_a22o     A1      trial_load
connect    spare_14_a22o     A2      trial_load
connect    spare_14_a22o     B1      trial_load
connect    spare_14_a22o     B2      trial_load

# Cluster 16
connect    spare_16_inv_4    A       trial_load
connect    spare_16_inv_2    A       trial_load
connect    spare_16_xor2     A       trial_load
connect    spare_16_a22o     A1      trial_load
connect    spare_16_a22o     A2      trial_load
connect    spare_16_a22o     B1      trial_load
connect    spare_16_a22o     B2      trial_load

# Cluster 17
connect    spare_17_inv_4    A       trial_load
connect    spare_17_inv_2    A       trial_load
connect    spare_17_xor2     A       trial_load
connect    spare_17_a22o     A1      trial_load
connect    spare_17_a22o     A2      trial_load
connect    spare_17_a22o     B1      trial_load
connect    spare_17_a22o     B2      trial_load

# Cluster 18
connect    spare_18_inv_4    A       trial_load
connect    spare_18_inv_2    A       trial_load
connect    spare_18_xor2     A       trial_load
connect    spare_18_a22o     A1      trial_load
connect    spare_18_a22o     A2      trial_load
connect    spare_18_a22o     B1      trial_load
connect    spare_18_a22o     B2      trial_load
