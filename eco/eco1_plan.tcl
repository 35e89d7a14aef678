# ----------------------------------------------------------------------------
# eco1_plan.tcl    ECO 1 on the layout: new logic and its registers
# ----------------------------------------------------------------------------

# Module of the patched RTL that holds the new logic, mapped onto the spare
# mix by its own synthesis
set eco_name    eco1
set eco_module  lir_error_miss
set eco_source  rtl/lir_error_miss.sv

# Each input takes the net at a base register's D pin. Each output drives
# that register's D pin in place of the net, so the register and its cycle
# stay those of the RTL patch. The overflow candidate's hit is bit 17 of
# gather_overflow, the top field of the packed candidate.
set eco_inputs {
    bank_hit[0]              u_merge.gather_bank_hit[0]
    bank_hit[1]              u_merge.gather_bank_hit[1]
    bank_hit[2]              u_merge.gather_bank_hit[2]
    bank_hit[3]              u_merge.gather_bank_hit[3]
    bank_hit[4]              u_merge.gather_bank_hit[4]
    bank_hit[5]              u_merge.gather_bank_hit[5]
    overflow_hit             u_merge.gather_overflow[17]
    bank_uncorrectable[0]    u_merge.gather_uncorrectable[0]
    bank_uncorrectable[1]    u_merge.gather_uncorrectable[1]
    bank_uncorrectable[2]    u_merge.gather_uncorrectable[2]
    bank_uncorrectable[3]    u_merge.gather_uncorrectable[3]
    bank_uncorrectable[4]    u_merge.gather_uncorrectable[4]
    bank_uncorrectable[5]    u_merge.gather_uncorrectable[5]
}
set eco_outputs {
    kept_bank_hit[0]         u_merge.gather_bank_hit[0]
    kept_bank_hit[1]         u_merge.gather_bank_hit[1]
    kept_bank_hit[2]         u_merge.gather_bank_hit[2]
    kept_bank_hit[3]         u_merge.gather_bank_hit[3]
    kept_bank_hit[4]         u_merge.gather_bank_hit[4]
    kept_bank_hit[5]         u_merge.gather_bank_hit[5]
    kept_overflow_hit        u_merge.gather_overflow[17]
}
