{
  "top": "rcu_lane",
  "files": [
    "rtl/common/rcu_pkg.sv",
    "rtl/common/rcu_clock_gate.sv",
    "rtl/common/rcu_march.sv",
    "rtl/common/rcu_sram_128x64.sv",
    "rtl/common/rcu_sram_256x128.sv",
    "rtl/common/rcu_sram_256x32.sv",
    "rtl/common/rcu_sram_64x64.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/lane_brick_map.sv",
    "rtl/lane/lane_brick_store.sv",
    "rtl/lane/lane_descend.sv",
    "rtl/lane/lane_divider.sv",
    "rtl/lane/lane_gather.sv",
    "rtl/lane/lane_issue.sv",
    "rtl/lane/lane_lerp.sv",
    "rtl/lane/lane_miss.sv",
    "rtl/lane/lane_node_cache.sv",
    "rtl/lane/lane_ray_table.sv",
    "rtl/lane/lane_sampler.sv",
    "rtl/lane/lane_stack.sv",
    "rtl/lane/rcu_lane.sv"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trombone_rcu_tb",
    "files": [
      "rtl/common/rcu_sram_256x256.sv",
      "rtl/common/rcu_sram_64x256.sv",
      "rtl/common/rcu_sync.sv",
      "rtl/top/rcu_async_fifo.sv",
      "rtl/top/rcu_bist_ctrl.sv",
      "rtl/top/rcu_config.sv",
      "rtl/top/rcu_dispatch.sv",
      "rtl/top/rcu_fifo_reset.sv",
      "rtl/top/rcu_hit_merge.sv",
      "rtl/top/rcu_ingress.sv",
      "rtl/top/rcu_l2.sv",
      "rtl/top/rcu_ray_queue.sv",
      "rtl/top/rcu_refill.sv",
      "rtl/top/rcu_reset_sync.sv",
      "rtl/top/rcu_xbar.sv",
      "rtl/top/trombone_rcu.sv",
      "model/rcu_model_pkg.sv",
      "tb/rcu_scene_pkg.sv",
      "tb/rcu_idle_pkg.sv",
      "tb/rcu_tb_pkg.sv",
      "tb/rcu_sram_fault_pkg.sv",
      "tb/rcu_ray_source.sv",
      "tb/rcu_hit_sink.sv",
      "tb/rcu_refill_memory.sv",
      "tb/rcu_idle_monitor.sv",
      "tb/trombone_rcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle +seed=2",
      "+test=one_lane +seed=3",
      "+test=reset_core +seed=4",
      "+test=reset_noc +seed=5",
      "+test=reset_both +seed=6",
      "+test=bist +seed=7",
      "+test=errors +seed=8",
      "+test=backpressure +seed=9",
      "+test=review_a +seed=10",
      "+test=review_b +seed=11",
      "+test=directory +seed=12"
    ]
  },
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "spec": "doc/interface.rst",
  "model": "model/rcu_model_pkg.sv",
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
