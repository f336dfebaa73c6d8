{
  "top": "giau_pacd",
  "files": [
    "rtl/pacd_pkg.sv",
    "rtl/pacd_sync.sv",
    "rtl/pacd_clock_gate.sv",
    "rtl/pacd_sram_64x28.sv",
    "rtl/pacd_sram_64x256.sv",
    "rtl/pacd_sram_256x64.sv",
    "rtl/pacd_ingress.sv",
    "rtl/pacd_channel.sv",
    "rtl/pacd_leaf.sv",
    "rtl/pacd_leaf_array.sv",
    "rtl/pacd_trellis.sv",
    "rtl/pacd_tree.sv",
    "rtl/pacd_banks.sv",
    "rtl/pacd_control.sv",
    "rtl/pacd_decisions.sv",
    "rtl/pacd_traceback.sv",
    "rtl/pacd_cdc.sv",
    "rtl/pacd_ahb.sv",
    "rtl/giau_pacd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "fab_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pacd_tb",
    "files": ["tb/pacd_tb_harness.sv", "tb/pacd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=framing +seed=2",
      "+test=ahb +seed=3",
      "+test=commit +seed=4",
      "+test=saturated +seed=5",
      "+test=clash",
      "+test=core_reset +seed=6",
      "+test=fab_reset +seed=7",
      "+test=counters +seed=8",
      "+test=power_up +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/decoder.py",
  "macros": ["fakeram7_64x256", "fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/giau_pacd_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_codeword", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
