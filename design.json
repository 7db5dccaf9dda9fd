{
  "top": "binner",
  "files": [
    "rtl/binner_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tie_value.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/cdc_handshake.sv",
    "rtl/sram_queue.sv",
    "rtl/sram_bank.sv",
    "rtl/ahb_regs.sv",
    "rtl/prim_queue.sv",
    "rtl/prim_setup.sv",
    "rtl/tile_walker.sv",
    "rtl/tile_tester.sv",
    "rtl/hit_crossbar.sv",
    "rtl/bank_slice.sv",
    "rtl/flush_arbiter.sv",
    "rtl/axi_writer.sv",
    "rtl/block_allocator.sv",
    "rtl/frame_ctrl.sv",
    "rtl/binner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.352,
      "target_ns": 2.352
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "binner_tb",
    "files": [
      "tb/l2_slave.sv",
      "tb/binner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sprites",
      "+test=large",
      "+test=axi",
      "+test=exhaustion",
      "+test=geometry",
      "+test=frames",
      "+test=ahb_errors",
      "+test=commands",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/binner_model.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/binner/setup.tcl",
    "sdc": [
      "constraints/binner_func.sdc"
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
