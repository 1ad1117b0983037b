{
  "top": "hwd_cluster",
  "files": [
    "rtl/common/hwd_clock_gate.sv",
    "rtl/common/hwd_ram_1r1w_128x64.sv",
    "rtl/common/hwd_ram_sp_64x256.sv",
    "rtl/common/hwd_reset_sync.sv",
    "rtl/common/hwd_sync.sv",
    "rtl/ctrl/hwd_ctrl_resets.sv",
    "rtl/ctrl/hwd_ctrl_axi.sv",
    "rtl/ctrl/hwd_ctrl_sensor.sv",
    "rtl/ctrl/hwd_ctrl.sv",
    "rtl/spine/hwd_attribute_buffer.sv",
    "rtl/spine/hwd_free_queue.sv",
    "rtl/spine/hwd_launch_bus.sv",
    "rtl/spine/hwd_launch_engine.sv",
    "rtl/spine/hwd_release_arbiter.sv",
    "rtl/spine/hwd_slot_allocator.sv",
    "rtl/spine/hwd_spine_status.sv",
    "rtl/spine/hwd_warp_assembler.sv",
    "rtl/spine/hwd_spine.sv",
    "rtl/regfile/hwd_rf_bank.sv",
    "rtl/regfile/hwd_rf_bank_sched.sv",
    "rtl/regfile/hwd_rf_collector.sv",
    "rtl/regfile/hwd_rf_crossbar.sv",
    "rtl/regfile/hwd_rf_launch.sv",
    "rtl/regfile/hwd_rf_release.sv",
    "rtl/regfile/hwd_rf_scoreboard.sv",
    "rtl/regfile/hwd_rf_selector.sv",
    "rtl/regfile/hwd_rf_wb_queue.sv",
    "rtl/regfile/hwd_regfile.sv",
    "rtl/hwd_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",    "period_ns": 1.176, "target_ns": 1.176},
    {"port": "axi_clk",     "period_ns": 2.352, "target_ns": 2.352},
    {"port": "sns_ref_clk", "period_ns": 10.0,  "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false},
    {"port": "sns_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hwd_cluster_tb",
    "files": [
      "model/hwd_ref_model.sv",
      "tb/hwd_tb_pkg.sv",
      "tb/hwd_stream_driver.sv",
      "tb/hwd_sm_agent.sv",
      "tb/hwd_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=operands +seed=2",
      "+test=launch_banks +seed=3",
      "+test=rebalance +seed=4",
      "+test=release_burst +seed=5",
      "+test=droop +seed=6",
      "+test=registers +seed=7",
      "+test=sensor_reset +seed=8",
      "+test=core_reset +seed=9",
      "+test=axi_reset +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hwd_ref_model.sv",
  "macros": ["hwd_regfile", "droop_thermal_sensor", "fakeregfile_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["sdc/hwd_cluster.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
