{
  "top": "umpqua_rlp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux_sync.sv",
    "rtl/clock_nand_mux.sv",
    "rtl/clock_test_mux.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_root.sv",
    "rtl/id_revision.sv",
    "rtl/ahb_regs.sv",
    "rtl/cdc.sv",
    "rtl/core_regs.sv",
    "rtl/sample_in.sv",
    "rtl/mf_sequencer.sv",
    "rtl/mac_lane.sv",
    "rtl/tap_store.sv",
    "rtl/rotation_table.sv",
    "rtl/delay_writer.sv",
    "rtl/focus_recursion.sv",
    "rtl/focus_engine.sv",
    "rtl/beam_out.sv",
    "rtl/beamformer.sv",
    "rtl/umpqua_rlp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_hf",
      "period_ns": 10.172,
      "target_ns": 10.172
    },
    {
      "port": "ref_lf",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "umpqua_rlp_tb",
    "files": [
      "tb/rlp_model.sv",
      "tb/umpqua_rlp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=hf_workload +seed=1",
      "+test=lf_workload +seed=2",
      "+test=core_reset +seed=3",
      "+test=bus_reset +seed=4",
      "+test=handshake_resets +seed=5",
      "+test=tap_swap +seed=6",
      "+test=mode_switch +seed=7",
      "+test=backpressure +seed=8",
      "+test=seed_guard +seed=9",
      "+test=input_errors +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rlp_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/umpqua_rlp.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
