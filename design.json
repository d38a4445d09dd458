{
  "top": "riverside_csi",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "apb_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "chain_rst_n", "active": "low", "sync": false},
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "riverside_csi_tb",
    "files": ["tb/riverside_csi_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/csi_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_report_cycles", "claimed": 1728},
  "lineage": {"kind": "own", "documents": ["A High Performance Pipelined Discrete Hilbert Transform Processor"]}
}
