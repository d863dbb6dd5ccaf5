{
  "top": "woolly_srs",
  "files": [
    "rtl/srs_bank.sv",
    "rtl/srs_clock_gate.sv",
    "rtl/srs_divider.sv",
    "rtl/srs_fetch.sv",
    "rtl/srs_input.sv",
    "rtl/srs_lane.sv",
    "rtl/srs_mbist.sv",
    "rtl/srs_normalizer.sv",
    "rtl/srs_registers.sv",
    "rtl/srs_reset_synchronizer.sv",
    "rtl/srs_sequencer.sv",
    "rtl/srs_solver.sv",
    "rtl/srs_splat.sv",
    "rtl/srs_sram_1p256x48.sv",
    "rtl/srs_sram_2p256x32.sv",
    "rtl/srs_synchronizer.sv",
    "rtl/srs_tap.sv",
    "rtl/srs_tile_buffer.sv",
    "rtl/woolly_srs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "axil_aclk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "woolly_srs_tb",
    "files": [
      "tb/srs_tb_pkg.sv",
      "tb/srs_tb_axil_master.sv",
      "tb/srs_tb_jtag_driver.sv",
      "tb/srs_tb_stream_source.sv",
      "tb/srs_tb_stream_sink.sv",
      "tb/woolly_srs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=stripes",
      "+test=edges",
      "+test=malformed",
      "+test=contrast",
      "+test=registers,unconverged,unconverged_race,unconverged_abandon,unconverged_reset,unconverged_zero",
      "+test=mbist,mbist_tile",
      "+test=abandon",
      "+test=reset_traffic",
      "+test=reset_min",
      "+test=workload",
      "+test=clamp,clamp_none,clamp_race,clamp_abandon,reset_read,reset_event"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srs_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
