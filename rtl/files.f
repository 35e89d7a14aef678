rtl/lir_pkg.sv
rtl/lir_sync.sv
rtl/lir_reset_sync.sv
rtl/lir_clock_gate.sv
rtl/lir_sram_256x128.sv
rtl/lir_sram_256x64.sv
rtl/lir_secded_encode.sv
rtl/lir_secded_decode.sv
rtl/lir_crc8.sv
rtl/lir_ring_node.sv
rtl/lir_desc_in.sv
rtl/lir_bank_probe.sv
rtl/lir_overflow_table.sv
rtl/lir_merge.sv
rtl/lir_attr_fetch.sv
rtl/lir_result_out.sv
rtl/lir_table_engine.sv
rtl/segrel_lir.sv
