{
  "top": "snr_engine",
  "files": [
    "build/eco/source/rtl/common/*.sv",
    "build/eco/source/rtl/slice/*.sv",
    "build/eco/source/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "jtag_tck",
      "period_ns": 40,
      "target_ns": 40
    },
    {
      "port": "scan_clk_top",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk_slice0",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk_slice1",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk_slice2",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "scan_clk_slice3",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snr_engine_tb",
    "files": [
      "build/eco/source/tb/snr_ref_pkg.sv",
      "build/eco/source/tb/snr_engine_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=idle",
      "+test=latency",
      "+test=review +seed=3",
      "+test=cases +seed=4",
      "+test=resets +seed=5",
      "+test=bist",
      "+test=bist_fault +mbist_fault_macro=fakeregfile_128x64 +mbist_fault_bit=5 +mbist_disturb_macro=fakeram_256x64 +mbist_coupling_macro=fakeram7_64x28",
      "+test=bist_fault +mbist_fault_macro=fakeram_256x64 +mbist_fault_bit=33 +mbist_coupling_macro=fakeram7_256x34",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco/source/doc/interface.rst",
  "model": "build/eco/source/tb/snr_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "snr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/snr_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
