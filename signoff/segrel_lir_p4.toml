# ----------------------------------------------------------------------------
# segrel_lir_p4.toml    Sign-off of the four-profile derivative
# ----------------------------------------------------------------------------

include  = ["signoff/segrel_lir_p4.limits.toml", "signoff/segrel_lir_common.toml"]
design   = "designs/segrel_lir_p4.json"
patience = 3

[files]
synth = "build/p4/flow/1_synth.v"
def   = "build/p4/flow/final.def"
gds   = "build/p4/flow/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# ============================================================================
# Hand-off views
# ============================================================================

# The derivative is handed off as segrel_lir_p4. Its LEF abstract, Liberty
# models of each mode at SS, TT and FF and constraints by mode are committed
# under views/p4/ with that name, which the globs below take in.
[[rebuilt]]
committed = "views/p4/*.lef"
built     = "build/p4/views/*.lef"

[[rebuilt]]
committed = "views/p4/*.lib"
built     = "build/p4/views/*.lib"

[[rebuilt]]
committed = "views/p4/segrel_lir_*.sdc"
built     = "build/p4/views/segrel_lir_*.sdc"

# ============================================================================
# Planted faults
# ============================================================================

# ECO 1's own fault: the frozen merge stage put back in the ECO's copy of the
# RTL, which the derivative builds from
[[fault]]
name  = "base_merge_rule"
build = "cp rtl/lir_merge.sv build/eco_sources/eco1/rtl/lir_merge.sv"
fails = "bench"

# Wiring mistakes of the two-macro bank wrapper, in the copy of rtl/ that the
# design file names
[[fault]]
name  = "ways_write_data"
patch = "tests/cases/sram_ways_write_data.patch"
fails = "bench"

[[fault]]
name  = "ways_read_swap"
patch = "tests/cases/sram_ways_read_swap.patch"
fails = "bench"
