{
  "top": "pfe_top",
  "files": [
    "rtl/common/pfe_pkg.sv",
    "rtl/common/pfe_clock_gate.sv",
    "rtl/common/pfe_reset_sync.sv",
    "rtl/common/pfe_sram.sv",
    "rtl/common/pfe_sync.sv",
    "rtl/cluster/pfe_cluster_pkg.sv",
    "rtl/cluster/pfe_cluster.sv",
    "rtl/cluster/pfe_edit_aligner.sv",
    "rtl/cluster/pfe_edit_unit.sv",
    "rtl/cluster/pfe_expander.sv",
    "rtl/cluster/pfe_mbist_engine.sv",
    "rtl/cluster/pfe_read_port.sv",
    "rtl/cluster/pfe_release_report.sv",
    "rtl/cluster/pfe_request_arbiter.sv",
    "rtl/cluster/pfe_return_path.sv",
    "rtl/cluster/pfe_tracker_bank.sv",
    "rtl/cluster/pfe_tracker_thread.sv",
    "rtl/cluster/pfe_write_queue.sv",
    "rtl/top/pfe_ahb_slave.sv",
    "rtl/top/pfe_bist_seq.sv",
    "rtl/top/pfe_cfg_fanout.sv",
    "rtl/top/pfe_cfg_regs.sv",
    "rtl/top/pfe_classifier.sv",
    "rtl/top/pfe_ctrl.sv",
    "rtl/top/pfe_dispatcher.sv",
    "rtl/top/pfe_engine_idle.sv",
    "rtl/top/pfe_parser.sv",
    "rtl/top/pfe_quiet_window.sv",
    "rtl/top/pfe_req_xbar.sv",
    "rtl/top/pfe_ret_store.sv",
    "rtl/top/pfe_ret_xbar.sv",
    "rtl/top/pfe_rr_arbiter.sv",
    "rtl/top/pfe_rr_mask_arbiter.sv",
    "rtl/top/pfe_spine_port.sv",
    "rtl/top/pfe_spine_stage.sv",
    "rtl/top/pfe_tap.sv",
    "rtl/top/pfe_thread_picker.sv",
    "rtl/top/pfe_top.sv",
    "rtl/top/pfe_voq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "tb/pfe_tb_pkg.sv",
      "tb/pfe_tb_memory.sv",
      "tb/pfe_tb_ahb.sv",
      "tb/pfe_tb_tap.sv",
      "tb/pfe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=aligned_2k",
      "+test=parse",
      "+test=edits",
      "+test=misses",
      "+test=ahb",
      "+test=tap",
      "+test=bist",
      "+test=bist_fault +stuck_macro=gpart2ucluster +stuck_addr=37 +stuck_bit=77 +stuck_value=0",
      "+test=reset_clk",
      "+test=reset_hclk",
      "+test=reset_tck"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pfe_model.py",
  "platform": "asap7",
  "macros": [
    "fakeram7_64x256",
    "pfe_cluster"
  ],
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pfe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dispatch_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
