{
  "top": "lucerne_gme",
  "files": [
    "rtl/lg_pkg.sv",
    "rtl/lg_apb_bridge.sv",
    "rtl/lg_booth_encode.sv",
    "rtl/lg_booth_rows.sv",
    "rtl/lg_clock_gate.sv",
    "rtl/lg_csa_tree.sv",
    "rtl/lg_east_port.sv",
    "rtl/lg_frame_ctrl.sv",
    "rtl/lg_gen_mac.sv",
    "rtl/lg_generator.sv",
    "rtl/lg_lane.sv",
    "rtl/lg_lane_array.sv",
    "rtl/lg_lfsr.sv",
    "rtl/lg_match_writer.sv",
    "rtl/lg_normalize.sv",
    "rtl/lg_popcount.sv",
    "rtl/lg_projector.sv",
    "rtl/lg_rank.sv",
    "rtl/lg_refit.sv",
    "rtl/lg_refit_divider.sv",
    "rtl/lg_refit_matrix.sv",
    "rtl/lg_refit_multiplier.sv",
    "rtl/lg_refit_sums.sv",
    "rtl/lg_regs.sv",
    "rtl/lg_reset_sync.sv",
    "rtl/lg_scorer.sv",
    "rtl/lg_sram.sv",
    "rtl/lg_sync.sv",
    "rtl/lg_west_port.sv",
    "rtl/lucerne_gme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "lucerne_gme_tb",
    "files": [
      "tb/lucerne_gme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=degenerate",
      "+test=west",
      "+test=apb",
      "+test=resets",
      "+test=limits"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frame.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lucerne_gme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_xfm_latency_cycles",
    "claimed": 65536
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
