{
  "top": "mle",
  "files": [
    "rtl/mle.v",
    "rtl/mle_host_in.v",
    "rtl/mle_host_out.v",
    "rtl/mle_csr.v",
    "rtl/mle_status.v",
    "rtl/mle_sequencer.v",
    "rtl/mle_schedule.v",
    "rtl/mle_xbar.v",
    "rtl/mle_xbar_select.v",
    "rtl/mle_write_stage.v",
    "rtl/mle_bank.v",
    "rtl/mle_fp2_group.v",
    "rtl/mle_lane.v",
    "rtl/mle_limb_mul.v",
    "rtl/mle_addsub.v",
    "rtl/sram_256x128.v",
    "rtl/clock_gate.v",
    "rtl/reset_sync.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk", "period_ns": 0.709, "target_ns": 0.709},
    {"port": "axil_clk", "period_ns": 1.418, "target_ns": 1.418}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mle_tb",
    "files": ["tb/mle_tb.sv"],
    "inc": [],
    "data": [
      "tests/cases/coef.hex",
      "tests/cases/coef2.hex",
      "tests/cases/points.hex",
      "tests/cases/points_bad.hex",
      "tests/cases/points_edge.hex",
      "tests/cases/expected_L1.hex",
      "tests/cases/expected_L2.hex",
      "tests/cases/expected_L3.hex",
      "tests/cases/expected_L63.hex",
      "tests/cases/expected_L1_coef2.hex"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reload",
      "+test=backpressure",
      "+test=registers",
      "+test=bad_packets",
      "+test=crossing",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=reset_both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mle_model/miller.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "lane_cycles_per_step", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
