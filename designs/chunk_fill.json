{
  "top": "chunk_fill",
  "files": [
    "rtl/route_pkg.sv",
    "rtl/chunk_cam.sv",
    "rtl/chunk_input.sv",
    "rtl/chunk_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/fill_engine.sv",
    "rtl/fill_read_master.sv",
    "rtl/merge_file.sv",
    "rtl/merge_input.sv",
    "rtl/queue.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x56.sv",
    "rtl/waiter_store.sv",
    "rtl/waiter_walk.sv",
    "rtl/chunk_fill.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "route_tb",
    "files": [
      "rtl/bank_engine.sv",
      "rtl/bank_fill_buffer.sv",
      "rtl/bank_issue.sv",
      "rtl/bank_result.sv",
      "rtl/lookup_bank.sv",
      "rtl/sram_256x128.sv",
      "rtl/sram_256x32.sv",
      "rtl/top_csr_clock.sv",
      "rtl/top_invalidate_control.sv",
      "rtl/top_north_port.sv",
      "rtl/top_register_file.sv",
      "rtl/top_register_port.sv",
      "rtl/top_reset_tree.sv",
      "rtl/top_result_fifo.sv",
      "rtl/top_result_return.sv",
      "rtl/top_round_robin.sv",
      "rtl/top_tenant_enables.sv",
      "rtl/top_tenant_table.sv",
      "rtl/route_lookup.sv",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_256x32.v",
      "tb/route_model_pkg.sv",
      "tb/memory_slave.sv",
      "tb/route_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misses",
      "+test=errors",
      "+test=invalidate",
      "+test=invalidate +seed=2",
      "+test=reset_core",
      "+test=fills",
      "+test=reset_csr",
      "+test=reset_both",
      "+test=tenants",
      "+test=registers"
    ],
    "instance": "dut.u_chunk_fill"
  },
  "spec": "doc/plan.rst",
  "model": "tb/route_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chunk_fill/settings.tcl",
    "sdc": [
      "constraints/chunk_fill_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
