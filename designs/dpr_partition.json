{
  "top": "dpr_partition",
  "files": [
    "rtl/dpr_pkg.sv",
    "rtl/dpr_clock_gate.sv",
    "rtl/dpr_fifo.sv",
    "rtl/dpr_divider.sv",
    "rtl/dpr_warp_multiplier.sv",
    "rtl/dpr_warp_lane.sv",
    "rtl/dpr_gain_table.sv",
    "rtl/dpr_merge_fuse.sv",
    "rtl/dpr_merge_unit.sv",
    "rtl/dpr_bank.sv",
    "rtl/dpr_march.sv",
    "rtl/dpr_regularizer.sv",
    "rtl/dpr_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dpr_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/dpr_pipe.sv",
      "rtl/dpr_reset_sync.sv",
      "rtl/dpr_reset_pipe.sv",
      "rtl/dpr_regfile.sv",
      "rtl/dpr_ingress.sv",
      "rtl/dpr_distribution.sv",
      "rtl/dpr_update_queue.sv",
      "rtl/dpr_crossbar.sv",
      "rtl/dpr_egress.sv",
      "rtl/dpr_core_control.sv",
      "rtl/dpr_axil_slave.sv",
      "rtl/dpr_registers.sv",
      "rtl/mastic_dpr.sv",
      "model/dpr_model_pkg.sv",
      "tb/dpr_fault_pkg.sv",
      "tb/dpr_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "plusargs": ["+test=workload", "+test=hazards", "+test=boundary", "+test=marker", "+test=core_reset", "+test=ctl_reset", "+test=both_resets", "+test=registers", "+test=arith", "+test=bist", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/partition.rst",
  "model": "model/dpr_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dpr_partition/config.mk", "sdc": ["constraints/dpr_partition.flow.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
