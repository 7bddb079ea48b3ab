{
  "top": "kirtle_bsf",
  "files": [
    "build/rev_xor/rtl/bsf_pkg.sv",
    "build/rev_xor/rtl/clock_gate.sv",
    "build/rev_xor/rtl/sram_bank.sv",
    "build/rev_xor/rtl/probe_request_fifo.sv",
    "build/rev_xor/rtl/probe_pool.sv",
    "build/rev_xor/rtl/probe_crossbar.sv",
    "build/rev_xor/rtl/probe_completion.sv",
    "build/rev_xor/rtl/probe_load.sv",
    "build/rev_xor/rtl/dim_probe.sv",
    "build/rev_xor/rtl/bit_sync.sv",
    "build/rev_xor/rtl/reset_sync.sv",
    "build/rev_xor/rtl/reset_watch.sv",
    "build/rev_xor/rtl/bsf_key_skid.sv",
    "build/rev_xor/rtl/bsf_arbiter.sv",
    "build/rev_xor/rtl/bsf_tracker.sv",
    "build/rev_xor/rtl/bsf_align_fifo.sv",
    "build/rev_xor/rtl/bsf_output.sv",
    "build/rev_xor/rtl/bsf_registers.sv",
    "build/rev_xor/rtl/bsf_reg_port.sv",
    "build/rev_xor/rtl/kirtle_bsf.sv"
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
    "files": ["build/rev_xor/tb/kirtle_bsf_tb.sv"],
    "inc": [],
    "seconds": 40,
    "plusargs": ["+test=workload +revision=xor", "+test=latency +revision=xor", "+test=hotbank +revision=xor", "+test=backpressure +revision=xor", "+test=loadkey +revision=xor", "+test=core_reset +revision=xor", "+test=reg_write +revision=xor", "+test=enables +revision=xor", "+test=registers +revision=xor", "+test=load_reset +revision=xor", "+test=random +seed=1 +revision=xor", "+test=remap +revision=xor"]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev_xor/model/bsf_model.py",
  "macros": ["fakeram7_256x32", "dim_probe"],
  "platform": "asap7",
  "flow": {"config": "flow/kirtle_bsf/config.mk", "sdc": ["constraints/kirtle_bsf.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
