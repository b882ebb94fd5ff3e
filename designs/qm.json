{
  "top": "qm",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/cg_icg.sv",
    "rtl/sync_2ff.sv",
    "rtl/mem_1r1w_128x64.sv",
    "rtl/mem_1rw_2048x39.sv",
    "rtl/qmb_link.sv",
    "rtl/qmb_free.sv",
    "rtl/qmb_count.sv",
    "rtl/qmb_drop.sv",
    "rtl/qmb_walker.sv",
    "rtl/qmb_tracker.sv",
    "rtl/qmb.sv",
    "rtl/qm_station.sv",
    "rtl/qm_init.sv",
    "rtl/qm_apb.sv",
    "rtl/qm_pool.sv",
    "rtl/qm_shadow.sv",
    "rtl/qm_victim.sv",
    "rtl/qm_ingress.sv",
    "rtl/qm_admit.sv",
    "rtl/qm_dequeue.sv",
    "rtl/qm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.067,
      "target_ns": 1.067
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qm_tb",
    "files": [
      "model/qm_model.sv",
      "tb/qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_min",
      "+test=afd_rotation",
      "+test=heavy_flow",
      "+test=evict_rate",
      "+test=victim_order",
      "+test=evict_hog",
      "+test=evict_partition",
      "+test=registers",
      "+test=unlink_cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qm_model.sv",
  "macros": [
    "qmb",
    "fakeregfile_128x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qm/config.mk",
    "sdc": [
      "constraints/qm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unlink_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
