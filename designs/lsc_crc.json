{
  "top": "lsc_crc",
  "files": [
    "rtl/lsc_crc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": null,
  "bench": {
    "top": "lsc_crc_tb",
    "files": [
      "tests/lsc_crc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+seed=1",
      "+seed=2 +lines=500"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tests/lsc_crc_tb.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lsc_crc/setup.mk",
    "sdc": [
      "constraints/lsc_crc_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
