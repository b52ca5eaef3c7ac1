{
  "top": "npe",
  "files": [
    "rtl/npe_pkg.sv",
    "rtl/npe_clock_gate.sv",
    "rtl/npe_sync.sv",
    "rtl/npe_reset_sync.sv",
    "rtl/npe_async_fifo.sv",
    "rtl/npe_sram_64x28.sv",
    "rtl/npe_sram_256x34.sv",
    "rtl/npe_sram_256x64.sv",
    "rtl/npe_sram_256x128.sv",
    "rtl/npe_intake_completion.sv",
    "rtl/npe_intake.sv",
    "rtl/npe_decoder_blocks.sv",
    "rtl/npe_decoder_children.sv",
    "rtl/npe_decoder_frontier.sv",
    "rtl/npe_decoder_walks.sv",
    "rtl/npe_decoder_walkstart.sv",
    "rtl/npe_decoder.sv",
    "rtl/npe_dedup_entry.sv",
    "rtl/npe_dedup.sv",
    "rtl/npe_fetch_master.sv",
    "rtl/npe_fetch.sv",
    "rtl/npe_staging_ring.sv",
    "rtl/npe_staging.sv",
    "rtl/npe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "fab_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "npe_tb",
    "files": [
      "tb/npe_ref.sv",
      "tb/npe_tb_l2.sv",
      "tb/npe_tb_sm.sv",
      "tb/npe_tb_smem.sv",
      "tb/npe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=dedup",
      "+test=limits",
      "+test=errors",
      "+test=axi +seed=3",
      "+test=credits",
      "+test=config",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=resets",
      "+test=release",
      "+test=mixed +seed=5"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/npe_ref.sv",
  "macros": ["fakeram7_64x28", "fakeram7_256x34", "fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/npe_func.sdc", "constraints/npe_shift.sdc"]},
  "goal": {"figure": "bench_nodes_per_1000_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
