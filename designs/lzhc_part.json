{
  "top": "lzhc_part",
  "files": [
    "rtl/lzhc_sram_256x64.sv",
    "rtl/lzhc_rf_128x64.sv",
    "rtl/lzhc_window.sv",
    "rtl/lzhc_insert.sv",
    "rtl/lzhc_walker.sv",
    "rtl/lzhc_compare.sv",
    "rtl/lzhc_keeper.sv",
    "rtl/lzhc_resolver.sv",
    "rtl/lzhc_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "lzhc_part_tb",
    "files": ["tb/lzhc_part_tb.sv", "sim/fakeram_256x64.v", "sim/fakeregfile_128x64.v"],
    "inc": [],
    "data": [
      "tests/cases/workload_in.hex", "tests/cases/workload_idx.hex", "tests/cases/workload_seq.hex",
      "tests/cases/depth2_in.hex", "tests/cases/depth2_idx.hex", "tests/cases/depth2_seq.hex",
      "tests/cases/incompressible_in.hex", "tests/cases/incompressible_idx.hex", "tests/cases/incompressible_seq.hex",
      "tests/cases/directed_in.hex", "tests/cases/directed_idx.hex", "tests/cases/directed_seq.hex"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=depth2",
      "+test=directed",
      "+test=incompressible",
      "+test=backpressure",
      "+test=r6",
      "+test=abandon",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzhc_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lzhc_part.tcl", "sdc": ["constraints/lzhc_part_func.sdc"]},
  "goal": {"figure": "bench_block_cycles_max", "claimed": null},
  "lineage": {"kind": "own", "documents": ["An Optimized VLSI Based High Performance Architecture for Lossless Data Compression"]}
}
