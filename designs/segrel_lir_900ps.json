{
  "top": "segrel_lir",
  "files": [
    "rtl/lir_pkg.sv",
    "rtl/lir_sync.sv",
    "rtl/lir_reset_sync.sv",
    "rtl/lir_clock_gate.sv",
    "rtl/lir_sram_256x128.sv",
    "rtl/lir_sram_256x64.sv",
    "rtl/lir_secded_encode.sv",
    "rtl/lir_secded_decode.sv",
    "rtl/lir_crc8.sv",
    "rtl/lir_ring_node.sv",
    "rtl/lir_desc_in.sv",
    "rtl/lir_bank_probe.sv",
    "rtl/lir_overflow_table.sv",
    "rtl/lir_merge.sv",
    "rtl/lir_attr_fetch.sv",
    "rtl/lir_result_out.sv",
    "rtl/lir_table_engine.sv",
    "rtl/segrel_lir.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9,
      "target_ns": 0.9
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
      "tb/lir_model.sv",
      "tb/segrel_lir_tb.sv"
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
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lir_model.sv",
  "macros": [
    "fakeram_256x128",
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
    "claimed": 1111
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
