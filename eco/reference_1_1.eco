# ---------------------------------------------------------------------------
# reference_1_1.eco  Release 1.1 unchanged, timed where release 1.2 joins
# ---------------------------------------------------------------------------
#
# Each pin is taken off its net and put back, so that the ECO stage routes
# the nets again with the netlist as it was and its check times them. The
# nets are those that the release 1.2 edit list loads or rewires: the read
# terms of bits 3 and 6, the synchronized enables behind STATUS.SWITCHING,
# the interrupt term, the word decode and the write data taps.

disconnect _18453_                       A
connect    _18453_                       A       _00843_
disconnect _18453_                       B
connect    _18453_                       B       net1159
disconnect _18479_                       B2
connect    _18479_                       B2      _00877_
disconnect _18465_                       A2
connect    _18465_                       A2      net7309
disconnect _18465_                       A3
connect    _18465_                       A3      net7318
disconnect _35452_                       A
connect    _35452_                       A       _00883_
disconnect _18454_                       A
connect    _18454_                       A       net10139
disconnect _18463_                       A
connect    _18463_                       A       net1074
disconnect _18455_                       A
connect    _18455_                       A       net1137
disconnect _25888_                       B1
connect    _25888_                       B1      net1013
disconnect _25891_                       B1
connect    _25891_                       B1      net1016
