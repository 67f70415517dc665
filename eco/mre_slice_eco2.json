{
  "top": "mre_slice",
  "files": [
    "build/eco2/rtl/mre_pkg.sv",
    "build/eco2/rtl/mre_sync.sv",
    "build/eco2/rtl/mre_clock_gate.sv",
    "build/eco2/rtl/mre_ram_256x128.sv",
    "build/eco2/rtl/mre_ram_256x64.sv",
    "build/eco2/rtl/mre_rf_128x64.sv",
    "build/eco2/rtl/mre_free_map.sv",
    "build/eco2/rtl/mre_queue_manager.sv",
    "build/eco2/rtl/mre_link_arbiter.sv",
    "build/eco2/rtl/mre_egress_scheduler.sv",
    "build/eco2/rtl/mre_control_core.sv",
    "build/eco2/rtl/mre_ingress.sv",
    "build/eco2/rtl/mre_tree_table.sv",
    "build/eco2/rtl/mre_cell_buffer.sv",
    "build/eco2/rtl/mre_egress.sv",
    "build/eco2/rtl/mre_apb_bridge.sv",
    "build/eco2/rtl/mre_registers.sv",
    "build/eco2/rtl/mre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mre_slice_tb",
    "files": [
      "build/eco2/tb/mre_ref_model.sv",
      "build/eco2/tb/mre_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 9,
    "plusargs": [
      "+test=workload",
      "+test=fanout_one",
      "+test=latency",
      "+test=idle",
      "+test=table",
      "+test=errors_drop_seen",
      "+test=full_buffer",
      "+test=link_disable",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=order",
      "+test=reset_release"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2/tb/mre_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "sp/config.mk",
    "sdc": [
      "constraints/mre_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "A Multicast FCFS Output Queued Switch without Speedup"
    ]
  }
}
