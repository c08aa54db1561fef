{
  "top": "tagcache",
  "files": [
    "rtl/tc_pkg.sv",
    "rtl/tc_sync.sv",
    "rtl/tc_clock_gate.sv",
    "rtl/tc_sram_256x128.sv",
    "rtl/tc_sram_128x64.sv",
    "rtl/tc_cdc_handshake.sv",
    "rtl/tc_csr.sv",
    "rtl/tc_init.sv",
    "rtl/tc_frontend.sv",
    "rtl/tc_lookup.sv",
    "rtl/tc_slice.sv",
    "rtl/tc_tracker.sv",
    "rtl/tc_replay.sv",
    "rtl/tc_coalescer.sv",
    "rtl/tagcache.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0416, "target_ns": 1.0416},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "tagcache_tb",
    "files": ["tb/tc_ref_pkg.sv", "tb/tc_apb_master.sv", "tb/tc_dram_sched.sv", "tb/tagcache_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=collide",
      "+test=pressure",
      "+test=drain",
      "+test=starve",
      "+test=errors",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tc_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_mixed_throughput", "claimed": 0.8},
  "lineage": {"kind": "own", "documents": []}
}
