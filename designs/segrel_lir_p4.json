{
  "top": "segrel_lir",
  "files": [
    "build/eco_sources/eco1/rtl/lir_pkg.sv",
    "build/eco_sources/eco1/rtl/lir_sync.sv",
    "build/eco_sources/eco1/rtl/lir_reset_sync.sv",
    "build/eco_sources/eco1/rtl/lir_clock_gate.sv",
    "rtl/lir_sram_256x128_ways.sv",
    "build/eco_sources/eco1/rtl/lir_sram_256x64.sv",
    "build/eco_sources/eco1/rtl/lir_secded_encode.sv",
    "build/eco_sources/eco1/rtl/lir_secded_decode.sv",
    "build/eco_sources/eco1/rtl/lir_crc8.sv",
    "build/eco_sources/eco1/rtl/lir_ring_node.sv",
    "build/eco_sources/eco1/rtl/lir_desc_in.sv",
    "build/eco_sources/eco1/rtl/lir_bank_probe.sv",
    "build/eco_sources/eco1/rtl/lir_overflow_table.sv",
    "build/eco_sources/eco1/rtl/lir_error_miss.sv",
    "build/eco_sources/eco1/rtl/lir_merge.sv",
    "build/eco_sources/eco1/rtl/lir_attr_fetch.sv",
    "build/eco_sources/eco1/rtl/lir_result_out.sv",
    "build/eco_sources/eco1/rtl/lir_table_engine.sv",
    "build/eco_sources/eco1/rtl/segrel_lir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "segrel_lir_tb",
    "files": [
      "build/eco_sources/eco1/tb/lir_model.sv",
      "build/eco_sources/eco1/tb/segrel_lir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=overflow +seed=3",
      "+test=ecc +seed=4",
      "+test=commands +seed=5",
      "+test=ring +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_ring +seed=8",
      "+test=reset_both +seed=9",
      "+test=rehash +seed=10",
      "+test=lookup +seed=11",
      "+test=eco_miss +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco_sources/eco1/tb/lir_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_mps",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "LIR_PROFILES=4"
  ]
}