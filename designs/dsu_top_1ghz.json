{
  "top": "dsu_top",
  "files": [
    "rtl/common/cell_clock_gate.sv",
    "rtl/common/cell_sync.sv",
    "rtl/common/cell_retime.sv",
    "rtl/bank/bank_tag_compare.sv",
    "rtl/bank/mem_rf_32x46.sv",
    "rtl/bank/mem_rf_64x64.sv",
    "rtl/bank/mem_ram_64x256.sv",
    "rtl/bank/bank_req_fifo.sv",
    "rtl/bank/bank_tag_pipe.sv",
    "rtl/bank/bank_decoder.sv",
    "rtl/bank/bank_out_queue.sv",
    "rtl/bank/bank_bist_seq.sv",
    "rtl/bank/dsu_bank.sv",
    "rtl/spine/dsu_clock_reset.sv",
    "rtl/spine/dsu_tap.sv",
    "rtl/spine/dsu_bist_ctrl.sv",
    "rtl/spine/dsu_axi_regs.sv",
    "rtl/spine/dsu_event_counters.sv",
    "rtl/spine/dsu_traffic_ctrl.sv",
    "rtl/spine/dsu_control.sv",
    "rtl/spine/dsu_input_skid.sv",
    "rtl/spine/dsu_peel.sv",
    "rtl/spine/dsu_dispatch.sv",
    "rtl/spine/dsu_order_table.sv",
    "rtl/spine/dsu_merge_column.sv",
    "rtl/spine/dsu_gather.sv",
    "rtl/spine/dsu_miss_arbiter.sv",
    "rtl/spine/dsu_fill_path.sv",
    "rtl/spine/dsu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dsu_tb",
    "files": [
      "tb/dsu_tb_pkg.sv",
      "tb/dsu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/vector_*.hex"
    ],
    "plusargs": [
      "+test=workload_uniform",
      "+test=divergent",
      "+test=misses +reserved_copies",
      "+test=invalidate",
      "+test=reset",
      "+test=bist_reset",
      "+test=registers",
      "+test=backpressure",
      "+test=tap_bist",
      "+test=bist_stuck +stuck_memory=desc +stuck_bank=5 +stuck_bit=17 +stuck_value=1 +slow_memory=desc +slow_bank=0 +slow_word=8",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dsu_model.py",
  "macros": [
    "dsu_bank",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top_1ghz/config.mk",
    "sdc": [
      "constraints/dsu_top_1ghz/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_stream_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
