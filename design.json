{
  "top": "ushuaia_l1d",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sync.sv",
    "rtl/l1d_reset_sync.sv",
    "rtl/l1d_tag_sram.sv",
    "rtl/l1d_data_sram.sv",
    "rtl/bank_tag.sv",
    "rtl/bank_mshr.sv",
    "rtl/bank_data.sv",
    "rtl/bank_xbar_sector.sv",
    "rtl/bank_xbar.sv",
    "rtl/l1d_bank.sv",
    "rtl/l1d_input.sv",
    "rtl/l1d_agen.sv",
    "rtl/l1d_match.sv",
    "rtl/l1d_select.sv",
    "rtl/l1d_beat_fold.sv",
    "rtl/l1d_row_or.sv",
    "rtl/l1d_merge.sv",
    "rtl/l1d_link.sv",
    "rtl/l1d_ring.sv",
    "rtl/ushuaia_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ushuaia_l1d_tb",
    "files": [
      "tb/l1d_tb_faults_pkg.sv",
      "tb/l1d_l2_model.sv",
      "tb/l1d_ring_driver.sv",
      "tb/l1d_core_driver.sv",
      "tb/l1d_scoreboard.sv",
      "tb/ushuaia_l1d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=loads",
      "+test=stores",
      "+test=stale",
      "+test=fills",
      "+test=credits",
      "+test=ring",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=parity",
      "+test=rates"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/l1d_model.py",
  "macros": ["fakeram7_64x256", "fakeram_32x46", "l1d_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/ushuaia_l1d/config.mk", "sdc": ["constraints/ushuaia_l1d.sdc"]},
  "goal": {"figure": "bench_warp_load_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["GPU warp memory access path", "NVIDIA SM and LSU architecture notes"]}
}
