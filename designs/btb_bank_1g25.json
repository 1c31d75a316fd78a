{
  "top": "btb_bank",
  "files": [
    "rtl/common/btb_sram_256x128.sv",
    "rtl/common/btb_clock_gate.sv",
    "rtl/bank/btb_l0.sv",
    "rtl/bank/btb_main_table.sv",
    "rtl/bank/btb_bank_merge.sv",
    "rtl/bank/btb_bank_maint.sv",
    "rtl/bank/btb_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "btb_tb",
    "files": [
      "rtl/common/btb_sram_256x128.sv",
      "rtl/common/btb_clock_gate.sv",
      "rtl/common/btb_sync.sv",
      "rtl/common/btb_reset_sync.sv",
      "rtl/top/btb_fetch_stage.sv",
      "rtl/top/btb_epoch.sv",
      "rtl/top/btb_update_queue.sv",
      "rtl/top/btb_maint_sched.sv",
      "rtl/top/btb_indirect.sv",
      "rtl/top/btb_select.sv",
      "rtl/top/btb_apb.sv",
      "rtl/top/btb_top.sv",
      "tb/btb_ref_model.sv",
      "tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=0.8",
      "+test=random +seed=2 +period_ns=0.8",
      "+test=random_busy +seed=3 +period_ns=0.8",
      "+test=reset +seed=3 +sram_random +period_ns=0.8",
      "+test=epoch +seed=4 +period_ns=0.8",
      "+test=queue +seed=5 +period_ns=0.8",
      "+test=apb +seed=6 +period_ns=0.8",
      "+test=review +seed=7 +period_ns=0.8",
      "+test=fill_race +seed=8 +period_ns=0.8",
      "+test=scrub_loop +seed=9 +period_ns=0.8",
      "+test=far_branch +seed=10 +period_ns=0.8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/btb_ref_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb_bank.tcl",
    "sdc": [
      "constraints/btb_bank_1g25/func.sdc"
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
