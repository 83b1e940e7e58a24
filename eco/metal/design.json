{
  "top": "cpcal",
  "files": [
    "build/drop_eco/src/rtl/sram_256x32.v",
    "build/drop_eco/src/rtl/sram_64x64.v",
    "build/drop_eco/src/rtl/clock_gate.v",
    "build/drop_eco/src/rtl/sync_2ff.v",
    "build/drop_eco/src/rtl/reset_sync.v",
    "build/drop_eco/src/rtl/beam_pipe.v",
    "build/drop_eco/src/rtl/sample_in.v",
    "build/drop_eco/src/rtl/seq_store.v",
    "build/drop_eco/src/rtl/injector.v",
    "build/drop_eco/src/rtl/lag_ref.v",
    "build/drop_eco/src/rtl/corr_acc.v",
    "build/drop_eco/src/rtl/corr_bank.v",
    "build/drop_eco/src/rtl/avg_unit.v",
    "build/drop_eco/src/rtl/cmul.v",
    "build/drop_eco/src/rtl/solver.v",
    "build/drop_eco/src/rtl/cordic.v",
    "build/drop_eco/src/rtl/divider.v",
    "build/drop_eco/src/rtl/tap_gen.v",
    "build/drop_eco/src/rtl/result_unit.v",
    "build/drop_eco/src/rtl/corr_tx.v",
    "build/drop_eco/src/rtl/engine_ctrl.v",
    "build/drop_eco/src/rtl/reg_port.v",
    "build/drop_eco/src/rtl/reg_cdc.v",
    "build/drop_eco/src/rtl/reg_bank.v",
    "build/drop_eco/src/rtl/cpcal.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cpcal_tb",
    "files": [
      "build/drop_eco/src/tb/cpcal_tb.sv"
    ],
    "inc": [
      "build/drop_eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +drop=outlier",
      "+test=reset_core +seed=2 +drop=reset_core +eco=resets +then=reset_ack",
      "+test=reset_reg +seed=3 +drop=reset_reg,reset_reg:loading +eco=reload,version",
      "+test=resets_both +seed=4 +drop=resets_both",
      "+test=swap +seed=5 +drop=loading +eco=t5",
      "+test=stall +seed=6 +drop=wrap +then=stall_tables",
      "+test=cases +cases=zero,zero_nomin,muted,overflow +seed=7 +drop=step",
      "+test=cases +cases=dr1,fade,extreme_min +seed=8 +drop=loop_delay",
      "+test=cases +cases=dr2,extreme_max,strong_early,strong_late +seed=9 +drop=thresholds",
      "+test=cases +cases=leakage,walsh +seed=10 +drop=status",
      "+test=traffic +seed=11 +drop=toggle",
      "+test=swap +seed=12 +swap_busy +drop=swap"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpcal_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
