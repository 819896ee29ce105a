{
  "top": "stibnite_cor",
  "files": [
    "rtl/cor_pkg.sv",
    "rtl/cor_async_fifo.sv",
    "rtl/cor_clock_gate.sv",
    "rtl/cor_cluster.sv",
    "rtl/cor_code_feeder.sv",
    "rtl/cor_collector_half.sv",
    "rtl/cor_collector_slot.sv",
    "rtl/cor_engine.sv",
    "rtl/cor_engine_code_window.sv",
    "rtl/cor_engine_correlator.sv",
    "rtl/cor_engine_nco.sv",
    "rtl/cor_engine_squarer.sv",
    "rtl/cor_reset_sync.sv",
    "rtl/cor_result_collector.sv",
    "rtl/cor_ring_node.sv",
    "rtl/cor_sample_buffer.sv",
    "rtl/cor_sched_entries.sv",
    "rtl/cor_sched_jump.sv",
    "rtl/cor_sched_pick.sv",
    "rtl/cor_sched_post.sv",
    "rtl/cor_sched_search.sv",
    "rtl/cor_scheduler.sv",
    "rtl/cor_spine.sv",
    "rtl/cor_spine_return.sv",
    "rtl/cor_sram_256x128.sv",
    "rtl/cor_sram_256x64.sv",
    "rtl/cor_swap_ctrl.sv",
    "rtl/cor_sync.sv",
    "rtl/stibnite_cor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.01825,
      "target_ns": 1.01825
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stibnite_cor_tb",
    "files": [
      "tb/stibnite_cor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gps",
      "+test=e1",
      "+test=dwell",
      "+test=hold",
      "+test=ring",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cor_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "cor_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/stibnite_cor.tcl",
    "sdc": [
      "constraints/stibnite_cor.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_ms",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
