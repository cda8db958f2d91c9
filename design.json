{
  "top": "ds_mapper",
  "files": [
    "rtl/cells/cell_clock_gate.sv",
    "rtl/cells/cell_clock_mux.sv",
    "rtl/cells/cell_sync.sv",
    "rtl/cells/cell_sync_reset.sv",
    "rtl/cells/cell_spare_group.sv",
    "rtl/cells/cell_tie_bit.sv",
    "rtl/cells/cell_sram_256x128.sv",
    "rtl/cells/cell_sram_256x32.sv",
    "rtl/clock_reset.sv",
    "rtl/ingress.sv",
    "rtl/write_side.sv",
    "rtl/queue_memory.sv",
    "rtl/length_memory.sv",
    "rtl/header_check.sv",
    "rtl/scheduler_context.sv",
    "rtl/scheduler.sv",
    "rtl/map_pages.sv",
    "rtl/apb_regs.sv",
    "rtl/dequeue.sv",
    "rtl/realigner.sv",
    "rtl/output_stage.sv",
    "rtl/ds_mapper.sv"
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
      "tb/ds_mapper_model.sv",
      "tb/ds_mapper_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swap +seed=10",
      "+test=reset_core",
      "+test=reset_apb,rst_pulse,rst_pulse_swap,presetn_pulse,rst_window",
      "+test=errors",
      "+test=min_alloc +front_runs=1",
      "+test=fill_long,sparse,take_gaps",
      "+test=overrun",
      "+test=single,swap_one_entry +removed=1 +slot_loop=1 +held_pair=1 +held_restart=1",
      "+test=odd_sizes +seed=17",
      "+test=sync_meet,short_heads,short_aborted,short_aborted_all,swap_short_maps,swap_aborted_maps,cut_walks,cut_restart",
      "+test=apb +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ds_mapper_model.sv",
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
