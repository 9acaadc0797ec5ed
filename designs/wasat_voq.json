{
  "top": "wasat_voq",
  "files": [
    "rtl/voq_sram_64x256.sv",
    "rtl/voq_icg.sv",
    "rtl/voq_clock_mux.sv",
    "rtl/voq_clock_buffer.sv",
    "rtl/voq_sync.sv",
    "rtl/voq_reset_sync.sv",
    "rtl/voq_clock_ctrl.sv",
    "rtl/voq_apb_bridge.sv",
    "rtl/voq_apb_regs.sv",
    "rtl/voq_queue_state.sv",
    "rtl/voq_ingress.sv",
    "rtl/voq_tail_cache.sv",
    "rtl/voq_drain.sv",
    "rtl/voq_spill.sv",
    "rtl/voq_refill.sv",
    "rtl/voq_head_cache.sv",
    "rtl/voq_dequeue.sv",
    "rtl/wasat_voq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "wasat_voq_tb",
    "files": [
      "model/fakeram7_64x256.sv",
      "tb/voq_tb_pkg.sv",
      "model/voq_ref_model.sv",
      "tb/voq_apb_master.sv",
      "tb/voq_hbm_model.sv",
      "tb/voq_port_monitor.sv",
      "tb/wasat_voq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=tail",
      "+test=region_full",
      "+test=miss",
      "+test=resets,reset_edge",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1",
      "+test=apb",
      "+test=murphi +cases=region_full,move_rule,refill_rule,hit_order",
      "+test=murphi +cases=drain_merge,release_forward,boundary_beat,age_rule,young_second",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/voq_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
