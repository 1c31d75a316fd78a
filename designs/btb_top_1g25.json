{
  "top": "btb_top",
  "files": [
    "build/ind_off/src/rtl/common/btb_sram_256x128.sv",
    "build/ind_off/src/rtl/common/btb_clock_gate.sv",
    "build/ind_off/src/rtl/bank/btb_l0.sv",
    "build/ind_off/src/rtl/bank/btb_main_table.sv",
    "build/ind_off/src/rtl/bank/btb_bank_merge.sv",
    "build/ind_off/src/rtl/bank/btb_bank_maint.sv",
    "build/ind_off/src/rtl/bank/btb_bank.sv",
    "build/ind_off/src/rtl/common/btb_sync.sv",
    "build/ind_off/src/rtl/common/btb_reset_sync.sv",
    "build/ind_off/src/rtl/top/btb_fetch_stage.sv",
    "build/ind_off/src/rtl/top/btb_epoch.sv",
    "build/ind_off/src/rtl/top/btb_update_queue.sv",
    "build/ind_off/src/rtl/top/btb_maint_sched.sv",
    "build/ind_off/src/rtl/top/btb_indirect.sv",
    "build/ind_off/src/rtl/top/btb_select.sv",
    "build/ind_off/src/rtl/top/btb_apb.sv",
    "build/ind_off/src/rtl/top/btb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btb_tb",
    "files": [
      "build/ind_off/src/tb/btb_ref_model.sv",
      "build/ind_off/src/tb/btb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
      "+test=far_branch +seed=10 +period_ns=0.8",
      "+test=ind_off +seed=11 +period_ns=0.8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/ind_off/src/tb/btb_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "btb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btb_top.tcl",
    "sdc": [
      "constraints/btb_top_1g25/func.sdc"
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
