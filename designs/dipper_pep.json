{
  "generated_by": "scripts/gen_design_json.py",
  "top": "dipper_pep",
  "files": [
    "build/eco/src/rtl/common/pep_clock_gate.sv",
    "build/eco/src/rtl/common/pep_reset_sync.sv",
    "build/eco/src/rtl/common/pep_ring_bridge.sv",
    "build/eco/src/rtl/common/pep_ring_node.sv",
    "build/eco/src/rtl/common/pep_ring_snapshot.sv",
    "build/eco/src/rtl/common/pep_sram_1p_256x64.sv",
    "build/eco/src/rtl/common/pep_sram_1p_512x64.sv",
    "build/eco/src/rtl/common/pep_sram_1p_64x64.sv",
    "build/eco/src/rtl/common/pep_sram_2p_256x32.sv",
    "build/eco/src/rtl/common/pep_sync2.sv",
    "build/eco/src/rtl/lane/pep_lane_capture.sv",
    "build/eco/src/rtl/lane/pep_lane_counter.sv",
    "build/eco/src/rtl/lane/pep_lane_counters.sv",
    "build/eco/src/rtl/lane/pep_lane_deskew.sv",
    "build/eco/src/rtl/lane/pep_lane_elastic_buffer.sv",
    "build/eco/src/rtl/lane/pep_lane_registers.sv",
    "build/eco/src/rtl/lane/pep_lane_ring_position.sv",
    "build/eco/src/rtl/lane/pep_lane_slots.sv",
    "build/eco/src/rtl/lane/pep_lane_trigger.sv",
    "build/eco/src/rtl/lane/pep_lane_window.sv",
    "build/eco/src/rtl/lane/pep_lane.sv",
    "build/eco/src/rtl/top/pep_arbiter.sv",
    "build/eco/src/rtl/top/pep_deskew.sv",
    "build/eco/src/rtl/top/pep_event_queue.sv",
    "build/eco/src/rtl/top/pep_fit_coef_store.sv",
    "build/eco/src/rtl/top/pep_fit_energy_table.sv",
    "build/eco/src/rtl/top/pep_fit_engine.sv",
    "build/eco/src/rtl/top/pep_fit_mac.sv",
    "build/eco/src/rtl/top/pep_fit_scaler.sv",
    "build/eco/src/rtl/top/pep_fit_stats.sv",
    "build/eco/src/rtl/top/pep_fit_template_store.sv",
    "build/eco/src/rtl/top/pep_fitters.sv",
    "build/eco/src/rtl/top/pep_top_regs.sv",
    "build/eco/src/rtl/top/dipper_pep.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "lane0_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane1_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane2_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "lane3_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dipper_pep",
    "files": [
      "build/eco/src/tb/pep_tb_pkg.sv",
      "build/eco/src/tb/pep_event_sink.sv",
      "build/eco/src/tb/pep_lane_source.sv",
      "build/eco/src/tb/pep_ring_host.sv",
      "build/eco/src/tb/tb_dipper_pep.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_pulses.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=deskew",
      "+test=resets",
      "+test=reset_sweep",
      "+test=randstart +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=laneclock",
      "+test=backpressure",
      "+test=collision +queue_drops",
      "+test=stress",
      "+test=midcapture +model_case",
      "+test=rejoin",
      "+test=ring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pep_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "pep_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dipper_pep.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
