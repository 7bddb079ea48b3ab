{
  "top": "dim_probe",
  "files": [
    "rtl/bsf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/probe_request_fifo.sv",
    "rtl/probe_pool.sv",
    "rtl/probe_crossbar.sv",
    "rtl/probe_completion.sv",
    "rtl/probe_load.sv",
    "rtl/dim_probe.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "kirtle_bsf_tb",
    "files": [
      "rtl/bit_sync.sv",
      "rtl/reset_sync.sv",
      "rtl/bsf_key_skid.sv",
      "rtl/bsf_arbiter.sv",
      "rtl/bsf_tracker.sv",
      "rtl/bsf_align_fifo.sv",
      "rtl/bsf_output.sv",
      "rtl/bsf_registers.sv",
      "rtl/bsf_reg_port.sv",
      "rtl/kirtle_bsf.sv",
      "tb/kirtle_bsf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_dim0",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=hotbank", "+test=backpressure", "+test=loadkey", "+test=core_reset", "+test=reg_reset", "+test=reg_write", "+test=enables", "+test=registers", "+test=load_reset", "+test=random +seed=1"]
  },
  "spec": "doc/interface.rst",
  "model": "model/bsf_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/dim_probe/config.mk", "sdc": ["constraints/dim_probe.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
