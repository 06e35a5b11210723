{
  "top": "vsu_slice",
  "files": [
    "build/eco/src/rtl/*.v"
  ],
  "inc": [
    "build/eco/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vsu_slice_tb",
    "files": [
      "build/eco/src/model/vsu_slice_model_pkg.sv",
      "build/eco/src/tb/slice/vsu_slice_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb/slice"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=unit",
      "+test=lanes",
      "+test=faults",
      "+test=grants",
      "+test=ring",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/vsu_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vsu_slice/config.mk",
    "sdc": [
      "constraints/vsu_slice/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
