rtl/cells/cell_clock_gate.sv
rtl/cells/cell_clock_mux.sv
rtl/cells/cell_sync.sv
rtl/cells/cell_sync_reset.sv
rtl/cells/cell_spare_group.sv
rtl/cells/cell_tie_bit.sv
rtl/cells/cell_sram_256x128.sv
rtl/cells/cell_sram_256x32.sv
rtl/clock_reset.sv
rtl/ingress.sv
rtl/write_side.sv
rtl/queue_memory.sv
rtl/length_memory.sv
rtl/header_check.sv
rtl/scheduler_context.sv
rtl/scheduler.sv
rtl/map_pages.sv
rtl/apb_regs.sv
rtl/dequeue.sv
rtl/realigner.sv
rtl/output_stage.sv
rtl/ds_mapper.sv
