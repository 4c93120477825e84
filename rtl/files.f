rtl/vcat_pkg.sv
rtl/clock_gate.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/bank_sram.sv
rtl/state_sram.sv
rtl/ovh_extract.sv
rtl/write_stage.sv
rtl/group_state.sv
rtl/controller.sv
rtl/scheduler.sv
rtl/bank_port.sv
rtl/read_stage.sv
rtl/lcas_report.sv
rtl/apb_regs.sv
rtl/vcat_deskew.sv
