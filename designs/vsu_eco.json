{
  "top": "vsu",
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
    "top": "vsu_tb",
    "files": [
      "build/eco/src/model/vsu_model_pkg.sv",
      "build/eco/src/tb/vsu_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=unit",
      "+test=strided",
      "+test=indexed",
      "+test=faults",
      "+test=order",
      "+test=reset_clk",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=ring",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/vsu_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "vsu_splitter",
    "vsu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vsu/config.mk",
    "sdc": [
      "constraints/vsu/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
