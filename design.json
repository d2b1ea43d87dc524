{
  "top": "dba",
  "files": [
    "rtl/dba_reset_sync.sv",
    "rtl/dba_sync.sv",
    "rtl/dba_clock_gate.sv",
    "rtl/dba_sram_256x128.sv",
    "rtl/dba_sram_256x64.sv",
    "rtl/dba_pass.sv",
    "rtl/dba_csr.sv",
    "rtl/dba_cfg.sv",
    "rtl/dba_init.sv",
    "rtl/dba_ingress.sv",
    "rtl/dba_ladder_mem.sv",
    "rtl/dba_sched.sv",
    "rtl/dba_insert_cell.sv",
    "rtl/dba_insert_array.sv",
    "rtl/dba_front.sv",
    "rtl/dba_sweep.sv",
    "rtl/dba_book_mem.sv",
    "rtl/dba_syn_mem.sv",
    "rtl/dba_div1e7.sv",
    "rtl/dba_cross_mul.sv",
    "rtl/dba_cross_fifo.sv",
    "rtl/dba_cross.sv",
    "rtl/dba_publish.sv",
    "rtl/dba.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    }
  ],
  "bench": {
    "top": "dba_tb",
    "files": [
      "tb/dba_tb_pkg.sv",
      "tb/dba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=backpressure",
      "+test=books",
      "+test=crosses",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=reset_both",
      "+test=reset_snapshot",
      "+test=malformed",
      "+test=registers",
      "+test=vectors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dba_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/dba_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_side_rebuild_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
