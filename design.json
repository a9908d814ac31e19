{
  "top": "mcp_top",
  "files": [
    "rtl/mcp_pkg.sv",
    "rtl/mcp_sync2.sv",
    "rtl/mcp_reset_sync.sv",
    "rtl/mcp_clock_gate.sv",
    "rtl/mcp_event_counter.sv",
    "rtl/mcp_apb_crossing.sv",
    "rtl/mcp_apb_regs.sv",
    "rtl/mcp_ingress.sv",
    "rtl/mcp_spine_launch.sv",
    "rtl/mcp_spine_bank.sv",
    "rtl/mcp_spine.sv",
    "rtl/mcp_table_ram.sv",
    "rtl/mcp_lookup.sv",
    "rtl/mcp_bank_group.sv",
    "rtl/mcp_copy_buffer.sv",
    "rtl/mcp_egress.sv",
    "rtl/mcp_bist.sv",
    "rtl/mcp_slice.sv",
    "rtl/mcp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcp_tb",
    "files": [
      "tb/mcp_tb_pkg.sv",
      "tb/mcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=peak_workload",
      "+test=cases",
      "+test=schedule",
      "+test=crc",
      "+test=bist",
      "+test=bist_fault",
      "+test=random_start",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb_regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "mcp_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcp_top/config.mk",
    "sdc": [
      "constraints/mcp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
