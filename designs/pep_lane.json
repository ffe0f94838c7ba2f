{
  "generated_by": "scripts/gen_design_json.py",
  "top": "pep_lane",
  "files": [
    "rtl/common/pep_clock_gate.sv",
    "rtl/common/pep_reset_sync.sv",
    "rtl/common/pep_ring_bridge.sv",
    "rtl/common/pep_ring_node.sv",
    "rtl/common/pep_ring_snapshot.sv",
    "rtl/common/pep_sram_1p_256x64.sv",
    "rtl/common/pep_sram_1p_512x64.sv",
    "rtl/common/pep_sram_1p_64x64.sv",
    "rtl/common/pep_sram_2p_256x32.sv",
    "rtl/common/pep_sync2.sv",
    "rtl/lane/pep_lane_capture.sv",
    "rtl/lane/pep_lane_counter.sv",
    "rtl/lane/pep_lane_counters.sv",
    "rtl/lane/pep_lane_deskew.sv",
    "rtl/lane/pep_lane_elastic_buffer.sv",
    "rtl/lane/pep_lane_registers.sv",
    "rtl/lane/pep_lane_ring_position.sv",
    "rtl/lane/pep_lane_slots.sv",
    "rtl/lane/pep_lane_trigger.sv",
    "rtl/lane/pep_lane_window.sv",
    "rtl/lane/pep_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "lane_clk",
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
      "port": "lane_rst_n",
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
      "rtl/top/pep_arbiter.sv",
      "rtl/top/pep_deskew.sv",
      "rtl/top/pep_event_queue.sv",
      "rtl/top/pep_fit_coef_store.sv",
      "rtl/top/pep_fit_energy_table.sv",
      "rtl/top/pep_fit_engine.sv",
      "rtl/top/pep_fit_mac.sv",
      "rtl/top/pep_fit_scaler.sv",
      "rtl/top/pep_fit_stats.sv",
      "rtl/top/pep_fit_template_store.sv",
      "rtl/top/pep_fitters.sv",
      "rtl/top/pep_top_regs.sv",
      "rtl/top/dipper_pep.sv",
      "tb/pep_tb_pkg.sv",
      "tb/pep_event_sink.sv",
      "tb/pep_lane_source.sv",
      "tb/pep_ring_host.sv",
      "tb/tb_dipper_pep.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_pulses.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=deskew +three_stops",
      "+test=resets +refused_reset",
      "+test=reset_sweep +reset_writes +write_sweep +snapshot_restart +replay_count +snapshot_count",
      "+test=randstart +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=laneclock +aborts",
      "+test=backpressure +overflow",
      "+test=collision +queue_drops",
      "+test=stress",
      "+test=midcapture +model_case",
      "+test=rejoin +mark_stops",
      "+test=ring +ring_rules"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/pep_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pep_lane.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
