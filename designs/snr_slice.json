{
  "top": "snr_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "snr_engine_tb",
    "files": ["rtl/top/*.sv", "tb/snr_ref_pkg.sv", "tb/snr_engine_tb.sv"],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=random", "+test=idle", "+test=latency", "+test=review", "+test=cases", "+test=resets", "+test=bist", "+test=registers"]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x28", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/snr_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
