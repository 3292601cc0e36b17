# ---------------------------------------------------------------------------
# reference_1_3.eco  Release 1.3 unchanged, timed where AHB registers read
# ---------------------------------------------------------------------------
#
# Each pin is taken off its net and put back, so that the ECO stage routes
# the nets again with the netlist as it was and its check times them. The
# nets are those that a change in the AHB register file would load or
# rewire: the ID terms of bits 3, 5 and 6 with the ID select, the STATUS
# terms of SWITCHING and SWITCH_DONE, the IRQ_ENABLE bits and their select,
# the interrupt term, the word decode, and the HWDATA[3] and HWDATA[6] taps
# with the IRQ_ENABLE write enable.

# ID terms
disconnect _10082_                       B2
connect    _10082_                       B2      _01445_
disconnect _10082_                       B1
connect    _10082_                       B1      _01432_
disconnect _10100_                       B
connect    _10100_                       B       _01465_
disconnect _10102_                       B2
connect    _10102_                       B2      _01468_

# STATUS terms
disconnect _10079_                       B2
connect    _10079_                       B2      net1113
disconnect _10103_                       A2
connect    _10103_                       A2      u_ahb_regs.switch_done
disconnect _10103_                       A1
connect    _10103_                       A1      _01435_

# IRQ_ENABLE terms
disconnect _10083_                       A1
connect    _10083_                       A1      _01439_
disconnect _16063_                       B2
connect    _16063_                       B2      u_ahb_regs.irq_enable[0]
disconnect _10078_                       B2
connect    _10078_                       B2      u_ahb_regs.irq_enable[1]
disconnect _10081_                       B2
connect    _10081_                       B2      u_ahb_regs.irq_enable[2]
disconnect _10083_                       A2
connect    _10083_                       A2      u_ahb_regs.irq_enable[3]

# Interrupt term
disconnect _16064_                       C1
connect    _16064_                       C1      _07916_
disconnect u_ahb_regs.irq$_DFF_PN0_      D
connect    u_ahb_regs.irq$_DFF_PN0_      D       _07917_

# Word decode
disconnect _10077_                       A
connect    _10077_                       A       _01429_
disconnect _10077_                       B
connect    _10077_                       B       net5834
disconnect _10077_                       C
connect    _10077_                       C       net5832

# Write data taps
disconnect _14683_                       B1
connect    _14683_                       B1      net1014
disconnect _16010_                       B
connect    _16010_                       B       net1020
disconnect _14683_                       B2
connect    _14683_                       B2      _06531_
