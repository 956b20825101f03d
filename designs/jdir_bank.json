{
  "top": "jdir_bank",
  "files": [
    "rtl/common/jdir_pkg.sv",
    "rtl/common/jdir_sram_region.sv",
    "rtl/common/jdir_sram_line.sv",
    "rtl/bank/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "jdir_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/common/jdir_clock_*.sv",
      "rtl/common/jdir_lockup_latch.sv",
      "rtl/common/jdir_sync.sv",
      "rtl/common/jdir_sram_outstanding.sv",
      "rtl/top/*.sv",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jdir_bank/settings.mk",
    "sdc": [
      "constraints/jdir_bank/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
