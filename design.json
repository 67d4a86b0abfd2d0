{
  "top": "baroque_iq",
  "files": ["rtl/common/*.v", "rtl/tile/*.v", "rtl/spine/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "baroque_iq_tb",
    "files": ["tb/iq_reference.sv", "tb/baroque_iq_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=chains,bypass_cut_move,replay_wakes_head,bypass_spec,mbist_held_head",
      "+test=loads",
      "+test=one_tile",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=mbist",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=mbist_fault +ram_stuck=u_ram3 +ram_stuck_value=1 +ram_alias=u_ram6",
      "+test=slot_bound,replay_age_wrap,span_hold_head,reuse_replay_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iq_reference.sv",
  "macros": ["fakeregfile_64x64", "iq_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/top/settings.tcl", "sdc": ["constraints/baroque_iq.func.sdc"]},
  "goal": {"figure": "bench_issue_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
