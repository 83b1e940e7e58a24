{
  "top": "cpcal",
  "files": [
    "rtl/sram_256x32.v",
    "rtl/sram_64x64.v",
    "rtl/clock_gate.v",
    "rtl/sync_2ff.v",
    "rtl/reset_sync.v",
    "rtl/beam_pipe.v",
    "rtl/sample_in.v",
    "rtl/seq_store.v",
    "rtl/injector.v",
    "rtl/lag_ref.v",
    "rtl/corr_acc.v",
    "rtl/corr_bank.v",
    "rtl/avg_unit.v",
    "rtl/cmul.v",
    "rtl/solver.v",
    "rtl/cordic.v",
    "rtl/divider.v",
    "rtl/tap_gen.v",
    "rtl/result_unit.v",
    "rtl/corr_tx.v",
    "rtl/engine_ctrl.v",
    "rtl/reg_port.v",
    "rtl/reg_cdc.v",
    "rtl/reg_bank.v",
    "rtl/cpcal.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "cpcal_tb",
    "files": ["tb/cpcal_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1",
                 "+test=reset_core +seed=2 +then=reset_ack",
                 "+test=reset_reg +seed=3",
                 "+test=resets_both +seed=4",
                 "+test=swap +seed=5",
                 "+test=stall +seed=6 +then=stall_tables",
                 "+test=cases +cases=zero,zero_nomin,muted,overflow +seed=7",
                 "+test=cases +cases=dr1,fade,extreme_min +seed=8",
                 "+test=cases +cases=dr2,extreme_max,strong_early,strong_late +seed=9",
                 "+test=cases +cases=leakage,walsh,saturate +seed=10",
                 "+test=traffic +seed=11",
                 "+test=swap +seed=12 +swap_busy"]
  },
  "spec": "doc/spec.rst",
  "model": "model/cpcal_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_solve_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
