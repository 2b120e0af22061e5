{
  "top": "mastic_dpr",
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
    "rtl/dpr_partition.sv",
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
    "rtl/mastic_dpr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_ctl", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dpr_tb",
    "files": ["model/dpr_model_pkg.sv", "tb/dpr_fault_pkg.sv", "tb/dpr_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "plusargs": ["+test=workload", "+test=hazards", "+test=boundary", "+test=marker", "+test=core_reset", "+test=ctl_reset", "+test=both_resets", "+test=registers", "+test=arith", "+test=bist", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpr_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_128x64", "dpr_partition"],
  "platform": "asap7",
  "flow": {"config": "flow/mastic_dpr/config.mk", "sdc": ["constraints/mastic_dpr.flow.sdc"]},
  "goal": {"figure": "bench_scatter_records_per_kilocycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
