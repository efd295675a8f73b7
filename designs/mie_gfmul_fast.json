{
  "top": "mie_gfmul",
  "files": [
    "rtl/mie_clock_gate.sv",
    "rtl/mie_gfmul.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mie_gfmul_tb",
    "files": [
      "tb/mie_model_pkg.sv",
      "tb/mie_gfmul_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/gfmul.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+seed=1",
      "+seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mie_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "mk/speed_grade.mk",
    "sdc": [
      "constraints/mie_gfmul_fast_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
