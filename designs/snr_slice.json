{
  "top": "snr_slice",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "snr_engine_tb",
    "files": ["rtl/top/*.sv", "tb/snr_ref_pkg.sv", "tb/snr_engine_tb.sv"],
    "inc": [],
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=random +seed=2", "+test=idle", "+test=latency", "+test=review +seed=3", "+test=cases +seed=4", "+test=resets +seed=5", "+test=bist", "+test=bist_fault +mbist_fault_macro=fakeregfile_128x64 +mbist_fault_bit=5 +mbist_disturb_macro=fakeram_256x64 +mbist_coupling_macro=fakeram7_64x28", "+test=bist_fault +mbist_fault_macro=fakeram_256x64 +mbist_fault_bit=33 +mbist_coupling_macro=fakeram7_256x34", "+test=registers"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/snr_ref_pkg.sv",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x28", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/snr_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
