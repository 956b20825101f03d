{
  "top": "jdir_top",
  "files": [
    "rtl/common/jdir_pkg.sv",
    "rtl/common/jdir_[!p]*.sv",
    "rtl/bank/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "shift_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tap_reset",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "jdir_tb",
    "files": [
      "tb/jdir_tb_pkg.sv",
      "tb/jdir_chiplet.sv",
      "tb/jdir_ref_model.sv",
      "tb/jdir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=shift",
      "+test=resets",
      "+test=tap",
      "+test=collisions",
      "+test=ecc",
      "+test=credits",
      "+test=random +seed=1",
      "+test=random +seed=2 +pool=victim",
      "+test=random +seed=4 +pool=victim"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/jdir_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "jdir_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jdir_top/settings.mk",
    "sdc": [
      "constraints/jdir_top/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
