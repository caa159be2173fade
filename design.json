{
  "top": "roller_tcmux",
  "files": [
    "rtl/tcmux_bist_if.sv",
    "rtl/tcmux_clock_gate.sv",
    "rtl/tcmux_config.sv",
    "rtl/tcmux_frame_seq.sv",
    "rtl/tcmux_il1.sv",
    "rtl/tcmux_il1_writer.sv",
    "rtl/tcmux_il2.sv",
    "rtl/tcmux_input_unit.sv",
    "rtl/tcmux_mux.sv",
    "rtl/tcmux_output_unit.sv",
    "rtl/tcmux_param_unit.sv",
    "rtl/tcmux_reset_hold.sv",
    "rtl/tcmux_reset_sync.sv",
    "rtl/tcmux_ring_node.sv",
    "rtl/tcmux_rm_core.sv",
    "rtl/tcmux_rm_engine.sv",
    "rtl/tcmux_sram_512x32.sv",
    "rtl/tcmux_sram_512x64.sv",
    "rtl/tcmux_sram_64x64.sv",
    "rtl/tcmux_sync.sv",
    "rtl/tcmux_tfc_table.sv",
    "rtl/roller_tcmux.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "roller_tcmux_tb",
    "files": [
      "tb/tcmux_tb_pkg.sv",
      "tb/tcmux_tb_ring.sv",
      "tb/tcmux_tb_mac.sv",
      "tb/tcmux_tb_encoder.sv",
      "tb/tcmux_tb_spreader.sv",
      "tb/tcmux_tb_bist.sv",
      "tb/roller_tcmux_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sf,tti",
      "+test=turbo",
      "+test=tfci",
      "+test=boundary,narrow",
      "+test=backpressure",
      "+test=resets",
      "+test=encreset,encbacklog",
      "+test=bist",
      "+test=late,strobe_edge",
      "+test=registers,reconfig",
      "+test=turbo,boundary +cases=tests/cases/turbo_starts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tcmux_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_drain_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 25.212, Multiplexing and channel coding (FDD)"
    ]
  }
}