# ----------------------------------------------------------------------------
# segrel_lir_900ps.toml    Sign-off configuration of the 900 ps grade
# ----------------------------------------------------------------------------

include  = ["signoff/segrel_lir_900ps.limits.toml", "signoff/segrel_lir_common.toml"]
design   = "designs/segrel_lir_900ps.json"
patience = 3

[files]
synth = "build/900ps/flow/1_synth.v"
def   = "build/900ps/flow/final.def"
gds   = "build/900ps/flow/final.gds"

# ============================================================================
# Modes
# ============================================================================

# The constraints take the core period of the grade from CORE_PERIOD_PS.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "900" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_PS = "900" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CORE_PERIOD_PS = "900" }

# ============================================================================
# Hand-off views
# ============================================================================

# The grade's Liberty models of each mode at SS, TT and FF and its
# constraints by mode are committed under views/900ps/ (make GRADE=900ps
# views-copy). The LEF
# abstract is committed there too, since its pins stand elsewhere along the
# same edges.
[[rebuilt]]
committed = "views/900ps/*.lef"
built     = "build/900ps/views/*.lef"

[[rebuilt]]
committed = "views/900ps/*.lib"
built     = "build/900ps/views/*.lib"

[[rebuilt]]
committed = "views/900ps/segrel_lir_*.sdc"
built     = "build/900ps/views/segrel_lir_*.sdc"
