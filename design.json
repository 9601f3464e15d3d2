{
  "top": "dungloe",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "macros": [
    "chk_partition",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dungloe_tb",
    "files": [
      "tb/cfm_model.sv",
      "tb/dungloe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shared_code",
      "+test=fault_latency",
      "+test=resets",
      "+test=park_wake",
      "+test=power_loss",
      "+test=rearm",
      "+test=migration",
      "+test=stack",
      "+test=axi",
      "+test=credits",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cfm_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/dungloe/setup.tcl",
    "sdc": [
      "constraints/dungloe/func.sdc"
    ]
  },
  "goal": {
    "figure": "rate_per_engine",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}