{
  "top": "thebe_ird",
  "files": [
    "rtl/thebe_pkg.sv",
    "rtl/thebe_apb.sv",
    "rtl/thebe_cfl.sv",
    "rtl/thebe_cfl_alpha.sv",
    "rtl/thebe_cfl_select.sv",
    "rtl/thebe_cfl_square.sv",
    "rtl/thebe_clock_gate.sv",
    "rtl/thebe_ctrl.sv",
    "rtl/thebe_dec.sv",
    "rtl/thebe_edge.sv",
    "rtl/thebe_edge_cfl.sv",
    "rtl/thebe_edge_line.sv",
    "rtl/thebe_edge_scoreboard.sv",
    "rtl/thebe_fwd.sv",
    "rtl/thebe_fwd_cost.sv",
    "rtl/thebe_fwd_dct8.sv",
    "rtl/thebe_fwd_lane.sv",
    "rtl/thebe_fwd_store.sv",
    "rtl/thebe_fwd_transpose.sv",
    "rtl/thebe_in.sv",
    "rtl/thebe_line_ram.sv",
    "rtl/thebe_out.sv",
    "rtl/thebe_pred.sv",
    "rtl/thebe_pred_multiples.sv",
    "rtl/thebe_rate.sv",
    "rtl/thebe_rec.sv",
    "rtl/thebe_rec_idct4.sv",
    "rtl/thebe_rec_idct8.sv",
    "rtl/thebe_reset_sync.sv",
    "rtl/thebe_resid_ram.sv",
    "rtl/thebe_sub_ram.sv",
    "rtl/thebe_sync.sv",
    "rtl/thebe_ird.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "thebe_ird_tb",
    "files": [
      "tb/thebe_ird_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stalls +seed=2",
      "+test=availability +seed=3",
      "+test=raster +seed=4",
      "+test=overlap +seed=5",
      "+test=reset +seed=6",
      "+test=reset +reset=stall +seed=7",
      "+test=apb +case=workload +jobs=40 +seed=8",
      "+test=alpha +seed=9",
      "+test=extreme +seed=10",
      "+test=flow +case=workload +jobs=32 +stall=heavy +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/thebe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
