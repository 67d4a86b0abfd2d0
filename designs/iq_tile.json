{
  "top": "iq_tile",
  "files": ["rtl/tile/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst", "active": "high", "sync": true},
  "bench": {
    "top": "baroque_iq_tb",
    "files": ["rtl/common/*.v", "rtl/spine/*.v", "tb/iq_reference.sv", "tb/baroque_iq_tb.sv"],
    "inc": [],
    "instance": "dut.u_tile3",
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
      "+test=slot_bound,replay_age_wrap,span_hold_head,reuse_replay_order"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/iq_reference.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/settings.tcl", "sdc": ["constraints/iq_tile.func.sdc"]},
  "goal": {"figure": "bench_issue_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
