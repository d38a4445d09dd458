{
  "top": "riverside_csi",
  "files": [
    "rtl/csi_argmax.sv",
    "rtl/csi_clock_gate.sv",
    "rtl/csi_ingress.sv",
    "rtl/csi_lane.sv",
    "rtl/csi_lane_columns.sv",
    "rtl/csi_pivot_log2.sv",
    "rtl/csi_pivot_log2_table.sv",
    "rtl/csi_qr.sv",
    "rtl/csi_qr_multiplier.sv",
    "rtl/csi_qr_norm.sv",
    "rtl/csi_qr_reflect.sv",
    "rtl/csi_qr_rsqrt.sv",
    "rtl/csi_qr_seed.sv",
    "rtl/csi_qr_update.sv",
    "rtl/csi_r_bcast.sv",
    "rtl/csi_r_bcast_base.sv",
    "rtl/csi_r_bcast_schedule.sv",
    "rtl/csi_regs.sv",
    "rtl/csi_report.sv",
    "rtl/csi_report_merge.sv",
    "rtl/csi_reset_sync.sv",
    "rtl/csi_sram_256x34.sv",
    "rtl/csi_sram_256x64.sv",
    "rtl/csi_sync.sv",
    "rtl/csi_wideband.sv",
    "rtl/riverside_csi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "chain_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "riverside_csi_tb",
    "files": [
      "tb/riverside_csi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throttle +seed=1",
      "+test=malformed +seed=2",
      "+test=core_reset +seed=3",
      "+test=chain_reset +seed=4",
      "+test=apb_reset +seed=5",
      "+test=config +seed=6",
      "+test=registers +seed=7",
      "+test=extreme +seed=8",
      "+test=fast_reports +seed=9",
      "+test=fast_config +seed=10",
      "+test=masks +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/csi_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_cycles",
    "claimed": 3454
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A High Performance Pipelined Discrete Hilbert Transform Processor"
    ]
  }
}
