{
  "top": "acl_column",
  "files": [
    "rtl/acl_pkg.sv",
    "rtl/acl_column_pkg.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_sram_256x128.sv",
    "rtl/acl_secded_encode.sv",
    "rtl/acl_secded_decode.sv",
    "rtl/acl_column_entry.sv",
    "rtl/acl_column_context.sv",
    "rtl/acl_column_contexts.sv",
    "rtl/acl_column_issue.sv",
    "rtl/acl_column_bank.sv",
    "rtl/acl_column_output.sv",
    "rtl/acl_column_table.sv",
    "rtl/acl_column.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.84,
      "target_ns": 0.84
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ormara_acl_tb",
    "files": [
      "rtl/acl_sync.sv",
      "rtl/acl_sram_256x64.sv",
      "rtl/acl_sram_256x32.sv",
      "rtl/acl_head_hash.sv",
      "rtl/acl_head_intake.sv",
      "rtl/acl_head_queue.sv",
      "rtl/acl_head_bloom.sv",
      "rtl/acl_head_spine_out.sv",
      "rtl/acl_head_result_in.sv",
      "rtl/acl_head_table.sv",
      "rtl/acl_head_verdict.sv",
      "rtl/acl_head.sv",
      "rtl/acl_axi_slave.sv",
      "rtl/acl_table_master.sv",
      "rtl/acl_result_return.sv",
      "rtl/ormara_acl.sv",
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeram_256x64.v",
      "tb/acl_tb_pkg.sv",
      "tb/acl_tb_monitor.sv",
      "tb/ormara_acl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=worst +passes=10",
      "+test=traffic",
      "+test=load",
      "+test=update",
      "+test=ecc",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=starve",
      "+test=flow",
      "+test=result_burst"
    ],
    "instance": "dut.u_col0"
  },
  "spec": "doc/spec.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_column.toml",
    "sdc": [
      "constraints/acl_column.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
