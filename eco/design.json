{
  "top": "ds_mapper",
  "files": [
    "build/eco/source/rtl/cells/cell_clock_gate.sv",
    "build/eco/source/rtl/cells/cell_clock_mux.sv",
    "build/eco/source/rtl/cells/cell_sync.sv",
    "build/eco/source/rtl/cells/cell_sync_reset.sv",
    "build/eco/source/rtl/cells/cell_sram_256x128.sv",
    "build/eco/source/rtl/cells/cell_sram_256x32.sv",
    "build/eco/source/rtl/clock_reset.sv",
    "build/eco/source/rtl/ingress.sv",
    "build/eco/source/rtl/write_side.sv",
    "build/eco/source/rtl/queue_memory.sv",
    "build/eco/source/rtl/length_memory.sv",
    "build/eco/source/rtl/header_check.sv",
    "build/eco/source/rtl/scheduler_context.sv",
    "build/eco/source/rtl/scheduler.sv",
    "build/eco/source/rtl/map_pages.sv",
    "build/eco/source/rtl/apb_regs.sv",
    "build/eco/source/rtl/dequeue.sv",
    "build/eco/source/rtl/realigner.sv",
    "build/eco/source/rtl/output_stage.sv",
    "build/eco/source/rtl/ds_mapper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "ds_mapper_tb",
    "files": [
      "build/eco/source/tb/ds_mapper_model.sv",
      "build/eco/source/tb/ds_mapper_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swap +seed=10",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=errors",
      "+test=min_alloc",
      "+test=sparse",
      "+test=overrun",
      "+test=single +removed=1",
      "+test=odd_sizes +seed=17",
      "+test=take_gaps",
      "+test=apb +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/tb/ds_mapper_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/ds_mapper_func.sdc"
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
