{
  "top": "kirtle_bsf",
  "files": [
    "rtl/bsf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/probe_request_fifo.sv",
    "rtl/probe_pool.sv",
    "rtl/probe_crossbar.sv",
    "rtl/probe_completion.sv",
    "rtl/probe_load.sv",
    "rtl/dim_probe.sv",
    "rtl/bit_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_watch.sv",
    "rtl/bsf_key_skid.sv",
    "rtl/bsf_arbiter.sv",
    "rtl/bsf_tracker.sv",
    "rtl/bsf_align_fifo.sv",
    "rtl/bsf_output.sv",
    "rtl/bsf_registers.sv",
    "rtl/bsf_reg_port.sv",
    "rtl/kirtle_bsf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kirtle_bsf_tb",
    "files": ["tb/kirtle_bsf_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=hotbank", "+test=backpressure", "+test=loadkey", "+test=core_reset", "+test=reg_reset", "+test=reg_write", "+test=enables", "+test=registers", "+test=load_reset", "+test=random +seed=1"]
  },
  "spec": "doc/interface.rst",
  "model": "model/bsf_model.py",
  "macros": ["fakeram7_256x32", "dim_probe"],
  "platform": "asap7",
  "flow": {"config": "flow/kirtle_bsf/config.mk", "sdc": ["constraints/kirtle_bsf.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
