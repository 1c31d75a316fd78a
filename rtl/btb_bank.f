rtl/common/btb_sram_256x128.sv
rtl/common/btb_clock_gate.sv
rtl/bank/btb_l0.sv
rtl/bank/btb_main_table.sv
rtl/bank/btb_bank_merge.sv
rtl/bank/btb_bank_maint.sv
rtl/bank/btb_bank.sv
