{
  "top": "lzhc_top",
  "files": [
    "rtl/lzhc_sram_256x64.sv",
    "rtl/lzhc_rf_128x64.sv",
    "rtl/lzhc_window.sv",
    "rtl/lzhc_insert.sv",
    "rtl/lzhc_walker.sv",
    "rtl/lzhc_compare.sv",
    "rtl/lzhc_keeper.sv",
    "rtl/lzhc_resolver.sv",
    "rtl/lzhc_part.sv",
    "rtl/lzhc_sram_256x256.sv",
    "rtl/lzhc_sram_256x128.sv",
    "rtl/lzhc_sync.sv",
    "rtl/lzhc_reset.sv",
    "rtl/lzhc_dispatch.sv",
    "rtl/lzhc_staging.sv",
    "rtl/lzhc_seq_fifo.sv",
    "rtl/lzhc_formatter.sv",
    "rtl/lzhc_outbuf.sv",
    "rtl/lzhc_drain.sv",
    "rtl/lzhc_regs.sv",
    "rtl/lzhc_reg_bridge.sv",
    "rtl/lzhc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "lzhc_top_tb",
    "files": [
      "sim/fakeram_256x64.v",
      "sim/fakeregfile_128x64.v",
      "sim/fakeram7_256x256.v",
      "sim/fakeram_256x128.v",
      "tb/lzhc_top_lz4.sv",
      "tb/lzhc_top_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "data": [
      "tests/cases/workload_idx.hex", "tests/cases/workload_in.hex", "tests/cases/workload_out.hex",
      "tests/cases/depth2_idx.hex", "tests/cases/depth2_in.hex", "tests/cases/depth2_out.hex",
      "tests/cases/incompressible_idx.hex", "tests/cases/incompressible_in.hex", "tests/cases/incompressible_out.hex",
      "tests/cases/directed_idx.hex", "tests/cases/directed_in.hex", "tests/cases/directed_out.hex",
      "tests/cases/limits_idx.hex", "tests/cases/limits_in.hex", "tests/cases/limits_out.hex"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=incompressible",
      "+test=backpressure +seed=1",
      "+test=pages",
      "+test=full_buffer",
      "+test=text_zero",
      "+test=partitions",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=reset_access",
      "+test=registers",
      "+test=malformed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lzhc_model.py",
  "macros": ["fakeram7_256x256", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64", "lzhc_part"],
  "platform": "asap7",
  "flow": {"config": "flow/lzhc_top.tcl", "sdc": ["constraints/lzhc_top_func.sdc"]},
  "goal": {"figure": "bench_throughput_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["An Optimized VLSI Based High Performance Architecture for Lossless Data Compression"]}
}
