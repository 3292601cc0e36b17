// ---------------------------------------------------------------------------
// reset_rtl_tb.f  Sources of the RTL reset testbench
// ---------------------------------------------------------------------------

// The model package comes first, since the bench imports it. The bench
// comes next, so its timescale carries over to the RTL.
tb/rlp_model.sv
+incdir+tests/common
tests/reset/reset_rtl_tb.sv

// RTL, as design.json lists it
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_mux_sync.sv
rtl/clock_nand_mux.sv
rtl/clock_test_mux.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/clock_root.sv
rtl/id_revision.sv
rtl/ahb_regs.sv
rtl/cdc.sv
rtl/core_regs.sv
rtl/sample_in.sv
rtl/mf_sequencer.sv
rtl/mac_lane.sv
rtl/tap_store.sv
rtl/rotation_table.sv
rtl/delay_writer.sv
rtl/focus_recursion.sv
rtl/focus_engine.sv
rtl/beam_out.sv
rtl/beamformer.sv
rtl/umpqua_rlp.sv

// SRAM macro models
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
