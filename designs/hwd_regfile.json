{
  "top": "hwd_regfile",
  "files": [
    "rtl/common/hwd_clock_gate.sv",
    "rtl/common/hwd_ram_sp_64x256.sv",
    "rtl/regfile/hwd_rf_bank.sv",
    "rtl/regfile/hwd_rf_bank_sched.sv",
    "rtl/regfile/hwd_rf_collector.sv",
    "rtl/regfile/hwd_rf_crossbar.sv",
    "rtl/regfile/hwd_rf_launch.sv",
    "rtl/regfile/hwd_rf_release.sv",
    "rtl/regfile/hwd_rf_scoreboard.sv",
    "rtl/regfile/hwd_rf_selector.sv",
    "rtl/regfile/hwd_rf_wb_queue.sv",
    "rtl/regfile/hwd_regfile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "hwd_cluster_tb",
    "instance": "dut.u_regfile0",
    "files": [
      "models/hwd_mem_monitor_pkg.sv",
      "models/hwd_sensor_stim_pkg.sv",
      "models/fakeregfile_128x64.sv",
      "models/droop_thermal_sensor.sv",
      "rtl/common/hwd_sync.sv",
      "rtl/common/hwd_reset_sync.sv",
      "rtl/common/hwd_ram_1r1w_128x64.sv",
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
      "rtl/hwd_cluster.sv",
      "model/hwd_ref_model.sv",
      "tb/hwd_tb_pkg.sv",
      "tb/hwd_stream_driver.sv",
      "tb/hwd_sm_agent.sv",
      "tb/hwd_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["sdc/hwd_regfile.func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
