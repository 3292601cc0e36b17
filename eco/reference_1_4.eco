# ---------------------------------------------------------------------------
# reference_1_4.eco  Release 1.4 unchanged, timed where AHB registers read
# ---------------------------------------------------------------------------
#
# Each pin is taken off its net and put back, so that the ECO stage routes
# the nets again with the netlist as it was and its check times them. The
# nets are those that a change in the AHB register file would load or
# rewire, as on release 1.3 (reference_1_3.eco): the ID terms of bits 3, 5
# and 6, the STATUS terms of SWITCHING and SWITCH_DONE, the IRQ_ENABLE
# bits, the interrupt term and the word decode. The other inputs of the
# logic that these nets feed add the ID, STATUS and IRQ_ENABLE selects, the
# IRQ_ENABLE write enable with the HWDATA[0] to HWDATA[3] taps, and the
# STATUS clear term, through which HWDATA[6] reaches SWITCH_DONE.
#
# Synthesized names differ from one layout to the next, so the nets are
# given here by pins of registers and ties, and scripts/eco_list.tcl
# writes the edit list from the base layout:
#
#   @sinks(PIN)     load pins of the net on PIN
#   @sinknets(PIN)  the same pins, each with its net
#   @sides(PIN)     other input pins of the logic cells that the net on
#                   PIN loads (clocked cells are passed over)
#   @sidenets(PIN)  the same pins, each with its net
#
# PIN is INSTANCE/PIN, where a register may be named without the suffix
# of synthesis. Every pin of a disconnect line is put back by the connect
# line below it before the next group starts, so a pin that two groups
# share is taken off and put back in each of them.

# ID terms, read from the LO outputs of the ties at revision 0x02
disconnect @sinks(u_ahb_regs.u_revision.g_bit[3].u_tie/LO)
connect    @sinknets(u_ahb_regs.u_revision.g_bit[3].u_tie/LO)
disconnect @sides(u_ahb_regs.u_revision.g_bit[3].u_tie/LO)
connect    @sidenets(u_ahb_regs.u_revision.g_bit[3].u_tie/LO)
disconnect @sinks(u_ahb_regs.u_revision.g_bit[5].u_tie/LO)
connect    @sinknets(u_ahb_regs.u_revision.g_bit[5].u_tie/LO)
disconnect @sides(u_ahb_regs.u_revision.g_bit[5].u_tie/LO)
connect    @sidenets(u_ahb_regs.u_revision.g_bit[5].u_tie/LO)
disconnect @sinks(u_ahb_regs.u_revision.g_bit[6].u_tie/LO)
connect    @sinknets(u_ahb_regs.u_revision.g_bit[6].u_tie/LO)
disconnect @sides(u_ahb_regs.u_revision.g_bit[6].u_tie/LO)
connect    @sidenets(u_ahb_regs.u_revision.g_bit[6].u_tie/LO)

# STATUS terms
disconnect @sinks(u_ahb_regs.switching_q/D)
connect    @sinknets(u_ahb_regs.switching_q/D)
disconnect @sinks(u_ahb_regs.switch_done/Q)
connect    @sinknets(u_ahb_regs.switch_done/Q)
disconnect @sides(u_ahb_regs.switch_done/Q)
connect    @sidenets(u_ahb_regs.switch_done/Q)

# IRQ_ENABLE terms
disconnect @sinks(u_ahb_regs.irq_enable[0]/Q)
connect    @sinknets(u_ahb_regs.irq_enable[0]/Q)
disconnect @sides(u_ahb_regs.irq_enable[0]/Q)
connect    @sidenets(u_ahb_regs.irq_enable[0]/Q)
disconnect @sinks(u_ahb_regs.irq_enable[1]/Q)
connect    @sinknets(u_ahb_regs.irq_enable[1]/Q)
disconnect @sides(u_ahb_regs.irq_enable[1]/Q)
connect    @sidenets(u_ahb_regs.irq_enable[1]/Q)
disconnect @sinks(u_ahb_regs.irq_enable[2]/Q)
connect    @sinknets(u_ahb_regs.irq_enable[2]/Q)
disconnect @sides(u_ahb_regs.irq_enable[2]/Q)
connect    @sidenets(u_ahb_regs.irq_enable[2]/Q)
disconnect @sinks(u_ahb_regs.irq_enable[3]/Q)
connect    @sinknets(u_ahb_regs.irq_enable[3]/Q)
disconnect @sides(u_ahb_regs.irq_enable[3]/Q)
connect    @sidenets(u_ahb_regs.irq_enable[3]/Q)

# Interrupt term
disconnect @sinks(u_ahb_regs.irq/D)
connect    @sinknets(u_ahb_regs.irq/D)

# Word decode
disconnect @sinks(u_ahb_regs.word_q[0]/Q)
connect    @sinknets(u_ahb_regs.word_q[0]/Q)
disconnect @sinks(u_ahb_regs.word_q[1]/Q)
connect    @sinknets(u_ahb_regs.word_q[1]/Q)
