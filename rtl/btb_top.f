rtl/common/btb_sync.sv
rtl/common/btb_reset_sync.sv
rtl/top/btb_fetch_stage.sv
rtl/top/btb_epoch.sv
rtl/top/btb_update_queue.sv
rtl/top/btb_maint_sched.sv
rtl/top/btb_indirect.sv
rtl/top/btb_select.sv
rtl/top/btb_apb.sv
rtl/top/btb_top.sv
