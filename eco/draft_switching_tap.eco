# ---------------------------------------------------------------------------
# draft_switching_tap.eco  Draft of release 1.2 that samples the switching net
# ---------------------------------------------------------------------------
#
# An earlier form of the release 1.2 edit list, with SWITCHING taken from
# the o31a_4 that drives it on the worst read path, in place of the copy
# rebuilt in cluster 16. Kept to time that choice; not released.

revision 0x02

# ===========================================================================
# New nets
# ===========================================================================

create_net eco_switching_q
create_net eco_switching_n
create_net eco_finished_n
create_net eco_finished_far_n
create_net eco_hwdata3_delay_1
create_net eco_hwdata3_delay_2
create_net eco_hwdata3_delay_3
create_net eco_hwdata3_delay_4
create_net eco_hwdata3_delay_5
create_net eco_hwdata3_delay_6
create_net eco_hwdata3_delay_7
create_net eco_hwdata3_delay_8
create_net eco_hwdata3_delay_9
create_net eco_hwdata3_delay_10
create_net eco_hwdata3_delay_11
create_net eco_hwdata3_delay_12
create_net eco_hwdata3_delay_13
create_net eco_hwdata3_delay_14
create_net eco_hwdata3_delay_15
create_net eco_irq_enable3
create_net eco_irq_enable3_next
create_net eco_word_irq_enable
create_net eco_local_word0_n
create_net eco_word1_n
create_net eco_status_select
create_net eco_status_select_n
create_net eco_read3_term
create_net eco_read3
create_net eco_sticky2_enabled
create_net eco_irq_term_n
create_net eco_irq_term_far_n
create_net eco_switch_done
create_net eco_switch_done_next
create_net eco_status_select_far
create_net eco_status_write_n
create_net eco_hwdata6_delay_1
create_net eco_hwdata6_delay_2
create_net eco_hwdata6_delay_3
create_net eco_hwdata6_delay_4
create_net eco_hwdata6_delay_5
create_net eco_hwdata6_delay_6
create_net eco_hwdata6_delay_7
create_net eco_hwdata6_delay_8
create_net eco_hwdata6_delay_9
create_net eco_hwdata6_delay_10
create_net eco_hwdata6_delay_11
create_net eco_hwdata6_delay_12
create_net eco_hwdata6_delay_13
create_net eco_hwdata6_delay_14
create_net eco_hwdata6_delay_15
create_net eco_hwdata6_delay_16
create_net eco_hwdata6_delay_17
create_net eco_hwdata6_delay_18
create_net eco_status_clear
create_net eco_switch_done_n
create_net eco_switch_done_far
create_net eco_read6_term
create_net eco_read6

# SWITCHING one cycle earlier, cluster 9, scan chain 0 after u_cdc.bus_addr_q[7]
connect    spare_9_sdfrtp                     D        _00861_
connect    spare_9_sdfrtp                     CLK      clknet_leaf_18__00820_
connect    spare_9_sdfrtp                     RESET_B  net8426
connect    spare_9_sdfrtp                     Q        eco_switching_q
connect    spare_9_sdfrtp                     SCD      net9695
connect    spare_9_sdfrtp                     SCE      net237
connect    u_cdc.bus_addr_q[6]$_DFFE_PP_      SCD      eco_switching_q
connect    spare_9_inv_4                      A        _00861_
connect    spare_9_inv_4                      Y        eco_switching_n
connect    spare_9_nand2_1                    A        eco_switching_q
connect    spare_9_nand2_1                    B        eco_switching_n
connect    spare_9_nand2_1                    Y        eco_finished_n
connect    spare_9_buf_4                      A        eco_finished_n
connect    spare_9_buf_4                      X        eco_finished_far_n

# ===========================================================================
# IRQ_ENABLE[3]
# ===========================================================================

# HWDATA[3] delay line, clusters 3 and 7
connect    spare_3_mux2                       A1       net1013
connect    spare_3_mux2                       X        eco_hwdata3_delay_1
connect    spare_3_a22o                       A1       eco_hwdata3_delay_1
connect    spare_3_a22o                       B1       spare_3_low
connect    spare_3_a22o                       X        eco_hwdata3_delay_2
connect    spare_3_xor2                       A        eco_hwdata3_delay_2
connect    spare_3_xor2                       X        eco_hwdata3_delay_3
connect    spare_3_nand2_0                    A        eco_hwdata3_delay_3
connect    spare_3_nand2_0                    Y        eco_hwdata3_delay_4
connect    spare_3_nand2_1                    A        eco_hwdata3_delay_4
connect    spare_3_nand2_1                    Y        eco_hwdata3_delay_5
connect    spare_3_nor2_0                     A        eco_hwdata3_delay_5
connect    spare_3_nor2_0                     B        spare_3_low
connect    spare_3_nor2_0                     Y        eco_hwdata3_delay_6
connect    spare_3_nor2_1                     A        eco_hwdata3_delay_6
connect    spare_3_nor2_1                     B        spare_3_low
connect    spare_3_nor2_1                     Y        eco_hwdata3_delay_7
connect    spare_3_a21oi                      A1       eco_hwdata3_delay_7
connect    spare_3_a21oi                      B1       spare_3_low
connect    spare_3_a21oi                      Y        eco_hwdata3_delay_8
connect    spare_3_o21ai                      A1       eco_hwdata3_delay_8
connect    spare_3_o21ai                      A2       spare_3_low
connect    spare_3_o21ai                      Y        eco_hwdata3_delay_9
connect    spare_3_inv_2                      A        eco_hwdata3_delay_9
connect    spare_3_inv_2                      Y        eco_hwdata3_delay_10
connect    spare_3_inv_4                      A        eco_hwdata3_delay_10
connect    spare_3_inv_4                      Y        eco_hwdata3_delay_11
connect    spare_3_buf_2                      A        eco_hwdata3_delay_11
connect    spare_3_buf_2                      X        eco_hwdata3_delay_12
connect    spare_3_buf_4                      A        eco_hwdata3_delay_12
connect    spare_3_buf_4                      X        eco_hwdata3_delay_13
connect    spare_7_xor2                       A        eco_hwdata3_delay_13
connect    spare_7_xor2                       B        spare_7_low
connect    spare_7_xor2                       X        eco_hwdata3_delay_14
connect    spare_7_o21ai                      A1       eco_hwdata3_delay_14
connect    spare_7_o21ai                      A2       spare_7_low
connect    spare_7_o21ai                      Y        eco_hwdata3_delay_15

# Register, cluster 7, scan chain 0 after u_cdc.bus_wdata_q[1]
connect    spare_7_mux2                       S        _14790_
connect    spare_7_mux2                       A0       eco_irq_enable3
connect    spare_7_mux2                       A1       eco_hwdata3_delay_15
connect    spare_7_mux2                       X        eco_irq_enable3_next
connect    spare_7_sdfrtp                     D        eco_irq_enable3_next
connect    spare_7_sdfrtp                     CLK      clknet_leaf_13__00820_
connect    spare_7_sdfrtp                     RESET_B  net8426
connect    spare_7_sdfrtp                     Q        eco_irq_enable3
connect    spare_7_sdfrtp                     SCD      \u_cdc.bus_wdata_q[1]
connect    spare_7_sdfrtp                     SCE      net225
connect    u_cdc.bus_wdata_q[6]$_DFFE_PP_     SCD      eco_irq_enable3

# Word decode, cluster 7
connect    spare_7_nor2_0                     A        net1074
connect    spare_7_nor2_0                     B        eco_word1_n
connect    spare_7_nor2_0                     Y        eco_word_irq_enable
connect    spare_7_nand2_0                    A        net1137
connect    spare_7_nand2_0                    B        net1074
connect    spare_7_nand2_0                    Y        eco_local_word0_n
connect    spare_7_inv_2                      A        net10139
connect    spare_7_inv_2                      Y        eco_word1_n
connect    spare_7_nor2_1                     A        eco_local_word0_n
connect    spare_7_nor2_1                     B        net10139
connect    spare_7_nor2_1                     Y        eco_status_select
connect    spare_7_inv_4                      A        eco_status_select
connect    spare_7_inv_4                      Y        eco_status_select_n

# Read term of bit 3, joined at _18453_ with the ID term
connect    spare_7_a22o                       A1       _00843_
connect    spare_7_a22o                       A2       net1159
connect    spare_7_a22o                       B1       eco_irq_enable3
connect    spare_7_a22o                       B2       eco_word_irq_enable
connect    spare_7_a22o                       X        eco_read3_term
connect    spare_7_buf_4                      A        eco_read3_term
connect    spare_7_buf_4                      X        eco_read3
connect    _18453_                            A        eco_read3
connect    _18453_                            B        net1137

# Interrupt term, joined at _35452_ ahead of the interrupt register
connect    spare_7_nand2_1                    A        _00883_
connect    spare_7_nand2_1                    Y        eco_sticky2_enabled
connect    spare_7_a21oi                      A1       eco_switch_done_far
connect    spare_7_a21oi                      A2       eco_irq_enable3
connect    spare_7_a21oi                      B1       eco_sticky2_enabled
connect    spare_7_a21oi                      Y        eco_irq_term_n
connect    spare_7_buf_2                      A        eco_irq_term_n
connect    spare_7_buf_2                      X        eco_irq_term_far_n
connect    _35452_                            A        eco_irq_term_far_n

# ===========================================================================
# SWITCH_DONE
# ===========================================================================

# Write-one-to-clear select, cluster 5
connect    spare_5_inv_4                      A        eco_status_select_n
connect    spare_5_inv_4                      Y        eco_status_select_far
connect    spare_5_nand2_0                    A        eco_status_select_far
connect    spare_5_nand2_0                    B        net7204
connect    spare_5_nand2_0                    Y        eco_status_write_n

# HWDATA[6] delay line, clusters 6 and 5
connect    spare_6_mux2                       A1       net1016
connect    spare_6_mux2                       X        eco_hwdata6_delay_1
connect    spare_6_a22o                       A1       eco_hwdata6_delay_1
connect    spare_6_a22o                       B1       spare_6_low
connect    spare_6_a22o                       X        eco_hwdata6_delay_2
connect    spare_6_xor2                       A        eco_hwdata6_delay_2
connect    spare_6_xor2                       X        eco_hwdata6_delay_3
connect    spare_6_nand2_0                    A        eco_hwdata6_delay_3
connect    spare_6_nand2_0                    Y        eco_hwdata6_delay_4
connect    spare_6_nand2_1                    A        eco_hwdata6_delay_4
connect    spare_6_nand2_1                    Y        eco_hwdata6_delay_5
connect    spare_6_nor2_0                     A        eco_hwdata6_delay_5
connect    spare_6_nor2_0                     B        spare_6_low
connect    spare_6_nor2_0                     Y        eco_hwdata6_delay_6
connect    spare_6_nor2_1                     A        eco_hwdata6_delay_6
connect    spare_6_nor2_1                     B        spare_6_low
connect    spare_6_nor2_1                     Y        eco_hwdata6_delay_7
connect    spare_6_a21oi                      A1       eco_hwdata6_delay_7
connect    spare_6_a21oi                      B1       spare_6_low
connect    spare_6_a21oi                      Y        eco_hwdata6_delay_8
connect    spare_6_o21ai                      A1       eco_hwdata6_delay_8
connect    spare_6_o21ai                      A2       spare_6_low
connect    spare_6_o21ai                      Y        eco_hwdata6_delay_9
connect    spare_6_inv_2                      A        eco_hwdata6_delay_9
connect    spare_6_inv_2                      Y        eco_hwdata6_delay_10
connect    spare_6_inv_4                      A        eco_hwdata6_delay_10
connect    spare_6_inv_4                      Y        eco_hwdata6_delay_11
connect    spare_6_buf_2                      A        eco_hwdata6_delay_11
connect    spare_6_buf_2                      X        eco_hwdata6_delay_12
connect    spare_6_buf_4                      A        eco_hwdata6_delay_12
connect    spare_6_buf_4                      X        eco_hwdata6_delay_13
connect    spare_5_mux2                       A1       eco_hwdata6_delay_13
connect    spare_5_mux2                       X        eco_hwdata6_delay_14
connect    spare_5_xor2                       A        eco_hwdata6_delay_14
connect    spare_5_xor2                       X        eco_hwdata6_delay_15
connect    spare_5_nand2_1                    A        eco_hwdata6_delay_15
connect    spare_5_nand2_1                    Y        eco_hwdata6_delay_16
connect    spare_5_nor2_1                     A        eco_hwdata6_delay_16
connect    spare_5_nor2_1                     B        spare_5_low
connect    spare_5_nor2_1                     Y        eco_hwdata6_delay_17
connect    spare_5_a21oi                      A1       eco_hwdata6_delay_17
connect    spare_5_a21oi                      B1       spare_5_low
connect    spare_5_a21oi                      Y        eco_hwdata6_delay_18

# Clear, next state and register, cluster 5, scan chain 0 after
# u_cdc.bus_wdata_q[6]
connect    spare_5_nor2_0                     A        eco_status_write_n
connect    spare_5_nor2_0                     B        eco_hwdata6_delay_18
connect    spare_5_nor2_0                     Y        eco_status_clear
connect    spare_5_inv_2                      A        eco_switch_done
connect    spare_5_inv_2                      Y        eco_switch_done_n
connect    spare_5_o21ai                      A1       eco_switch_done_n
connect    spare_5_o21ai                      A2       eco_status_clear
connect    spare_5_o21ai                      B1       eco_finished_far_n
connect    spare_5_o21ai                      Y        eco_switch_done_next
connect    spare_5_sdfrtp                     D        eco_switch_done_next
connect    spare_5_sdfrtp                     CLK      clknet_leaf_8__00820_
connect    spare_5_sdfrtp                     RESET_B  net11453
connect    spare_5_sdfrtp                     Q        eco_switch_done
connect    spare_5_buf_4                      A        eco_switch_done
connect    spare_5_buf_4                      X        eco_switch_done_far
connect    spare_5_sdfrtp                     SCD      net9698
connect    spare_5_sdfrtp                     SCE      net246
connect    u_cdc.bus_wdata_q[10]$_DFFE_PP_    SCD      eco_switch_done_far

# Read term of bit 6, joined at _18479_ with the ID term
connect    spare_5_a22o                       A1       net1159
connect    spare_5_a22o                       A2       _00877_
connect    spare_5_a22o                       B1       eco_status_select_far
connect    spare_5_a22o                       B2       eco_switch_done
connect    spare_5_a22o                       X        eco_read6_term
connect    spare_5_buf_2                      A        eco_read6_term
connect    spare_5_buf_2                      X        eco_read6
connect    _18479_                            B1       eco_read6
connect    _18479_                            B2       eco_read6
