# ----------------------------------------------------------------------------
# segrel_lir.toml    Sign-off configuration of the resolver
# ----------------------------------------------------------------------------

include  = ["signoff/segrel_lir.limits.toml", "signoff/segrel_lir_common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# ============================================================================
# Modes
# ============================================================================

# The constraints take the core period of the grade from CORE_PERIOD_PS.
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

# The LEF abstract, the Liberty models of each mode at SS, TT and FF and the
# constraints of each mode are committed under views/ (make views-copy). GDS,
# netlist and SPEF stay build products.
[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

[[rebuilt]]
committed = "views/segrel_lir_*.sdc"
built     = "build/views/segrel_lir_*.sdc"
