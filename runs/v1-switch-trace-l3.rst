=====================================================
V1: timing checks of the switch test on layout L3
=====================================================

1. Run
======

The timed switch test at the 98.304 MHz grade reported one setup
violation at the fast corner on layout L3, at the sequencer's gate copy
clockgate$_567_copy271 (run record of release 1.5, section 6). Run V1 is
that test again, ``make switch-trace-98 SWITCH_NETLIST=build/flow/final.v``,
on the routed netlist of L3 (sha256 a9ceed7d) with the fast-corner SDF of
L3. It adds tests/switch/switch_trace_l3.sv as a second top, which only
watches the bench: it dumps a waveform (trace.vcd in the run's folder)
of the core reset, the clock select, the sequencer state, the gate's pins,
the registers behind the gate and the pins of history bank 1, and prints
the events as TRACE lines in the run's log. The trace leaves the run as
it was. The timing-check file is byte for byte that of the earlier run,
and the bench's figures and error lines are the same. The bench fails as
before on duty-cycle distortion (root low 5.0832 ns at ff against
5.086 ns, integration notes, section 8).

2. Setup violation at 23,205.9 ns
=================================

The gate copy's enable is the inverted state[0] of the sequencer, whose
states are CLEARING (00), WAITING (01), WRITING (10) and ISSUING (11).
The gate opens in CLEARING and WRITING, when hist_wdata loads zero or new
write data. The events around the violation are listed below, from the
trace.

=====================  ==============================================================
Time (ns)              Event
=====================  ==============================================================
22,990.9076            last clock switch before it: the live select goes to LF
23,203.8646            the bench drives rst_n low (core reset asserted)
23,204.8889            core reset synchronizer output falls (u_core_reset.second)
23,205.8161            RESET_B of state[0] falls, state goes from WAITING to CLEARING
23,205.9348            GATE of clockgate$_567_copy271 rises (enable on)
23,205.9771            rising edge at the gate's CLK, 13.12 ns after the one before
23,206.1092            the gated clock rises: the gate took the new enable at that edge
23,219.1297            next gated edge, hist_wdata[55:48] loads 0x00 again
23,670.9278            next clock switch: the live select goes to HF
27,922.4673            the bench drives rst_n high
27,968.9004            first history write after release: bank 1, address 0, 0x00
=====================  ==============================================================

The enable changed 0.0423 ns before the clock edge, against a setup limit
of 0.1028 ns, so the check reports 0.0605 ns short. The cause is the
asynchronous assertion of the core reset, 2.07 ns from the rst_n pin to
the GATE pin at ff. The core reset is asserted asynchronously by design
(design specification, section 7.5), so its assertion can fall anywhere
in the core clock's cycle. No clock switch lies near it: the switches
before and after are 213 ns and 465 ns away, and the core ran on ref_lf.

In this run the gate opened at the edge of 23,205.977 ns, and the eight
registers behind it (hist_wdata[55:48]) held 0x00 before and after it,
because the switch bench sends no samples. In silicon the gate's latch
may resolve late at that edge, so these registers may take any value
there. They load zero again at the next core clock edge, 13.02 ns later,
since the sequencer stays in CLEARING with the gate open for as long as
the reset is held. The same holds for the other 15 gate cells on this
enable, which clock the rest of the 104 hist_wdata registers.

Nothing reads them before that. hist_wdata drives only the din0 pins of
the four history banks, which write only with csb0 and web0 low. Those
come from hist_cs and hist_we, which the same reset clears at the same
time. At no rising edge of bank 1's clock during the reset was the bank
selected (the trace prints such edges, and printed none). After the
release the zero fill writes address 0, 1 and 2 first, with 0x00, as at
power-on. The violation is therefore harmless for this gate. The other
gates whose enables come from registers on the core reset were not
traced.

3. Timing checks in the first 9.2 ns
====================================

The slow-corner runs of the record of release 1.5 (81.92 MHz and
98.304 MHz, netlist a9ceed7d) reported timing-check violations between
6.9 and 8.9 ns after time 0. Their timing-check files were read again
for V1 and are listed below. Both resets are held low from time 0 until
191.0 ns (hresetn) and 525.7 ns (rst_n), so these violations fall in the
first core clock cycles, while the core reset is still spreading through
its tree at the slow corner. At that time every register without a reset
holds X in the simulation and an arbitrary value in silicon, so a
violation cannot lose a defined value. Each row says what writes the
cell again before it is read. The latch of a clock gate samples its
enable again in every low phase of its clock, so the rows of gates name
the registers behind them. The reasons come from the RTL. Apart from
hist_wdata, which the trace of section 2 shows loading zero in CLEARING,
they were not traced in a waveform.

At 81.92 MHz there are 20 violations, listed below.

============================================================  ===========  ==========================================================
Cell                                                          Time (ns)    Why it is harmless
============================================================  ===========  ==========================================================
clockgate_u_mf_sequencer_group_end_pipe_8_$_DFF_PN0__gate_5   7.692        gate of the delay writer's hold_i and hold_q, which load
                                                                           each result and are used only while hold_valid, cleared by
                                                                           the reset, is set
g_lane[2].u_lane.u_gate.u_cell_copy444 to copy456 (9 copies)  8.234-8.246  gates of lane 2's acc_i and acc_q, which the first
                                                                           accumulate of a group loads without the old sum
u_core_regs.seed_wr                                           8.583        loaded at every core clock edge, first in core reset
u_beamformer.u_focus_recursion.fetch_sent_word[0]             8.577        loaded at every core clock edge from fetch_count, which
                                                                           the reset clears
u_beamformer.u_focus_recursion.seeds_addr[6]                  8.584        loaded on each seed write or fetch before the seed bank is
                                                                           read at that address
u_mf_sequencer.hist_wdata[12], [13], [15], [21], [22], [23]   8.619-8.859  loaded with zero at every edge in CLEARING during reset
g_history[3].u_history.u_macro (input setup)                  8.908        bank contents are undefined at power-on, and the zero fill
                                                                           writes every word after the reset release
============================================================  ===========  ==========================================================

At 98.304 MHz there are 4, listed below.

=============================================================================  =========  ==========================================================
Cell                                                                           Time (ns)  Why it is harmless
=============================================================================  =========  ==========================================================
clockgate_u_beamformer_u_focus_engine_stage_valid_4_$_DFF_PN0__gate_2_copy513  6.899      gate of focusing stage 4's phase registers, which load
                                                                                          only with the stage's valid bit
clockgate_u_beamformer_u_focus_engine_stage_valid_4_$_DFF_PN0__gate_2          6.908      gate of stage 4's weight registers, as above
clockgate$_496                                                                 7.293      gate of u_cdc.reg_write, which loads with every transfer
                                                                                          that the crossing takes, before the core uses it
u_beamformer.u_focus_recursion.ring_d1[18][6]                                  7.620      ring register, replaced by a seed value as the ring turns
                                                                                          through the seeding of a pass, before the recursion uses
                                                                                          it
=============================================================================  =========  ==========================================================

4. Not done or not checked
==========================

* Only the gate of section 2 and the hist_wdata registers were traced in
  a waveform. The other rows of section 3 rest on the RTL, and no other
  gate on a core-reset enable was checked for a violation at reset
  assertion.
* The slow-corner runs were not repeated for V1. Section 3 reads their
  timing-check files as they were written on L3.
