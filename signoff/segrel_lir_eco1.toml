# ----------------------------------------------------------------------------
# segrel_lir_eco1.toml    Sign-off of ECO 1 on the 1000 ps grade
# ----------------------------------------------------------------------------

include  = ["signoff/segrel_lir.limits.toml", "signoff/segrel_lir_common.toml"]
design   = "designs/segrel_lir_eco1.json"
patience = 3

# The patched RTL's netlist, the base's synthesized netlist with the new
# logic's own synthesis spliced in at its registers (flow/eco.mk), and the
# ECO'd layout of the grade's base
[files]
synth = "build/eco1/flow/1_synth.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

# ============================================================================
# Metal-only change
# ============================================================================

# Against the grade's signed-off base (its final DEF, since the sign-off
# cannot read the router's database): no cell added, moved or resized, and
# every base layer, pin and the clock tree as they were. Only spare cells
# take the new logic, so the netlist and logic are not kept.
[frozen]
start = "build/flow/final.def"
keep  = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The ECO plan wires 20 spare gates, and 5 spare buffers as repeaters where a new
# net or a tap spans more than 30 um (specification, section 6.6). It
# routes 45 nets: 25 new nets, the 13 nets that the new logic taps at the
# gather registers, and the tie nets of the 7 clusters that it draws on
# (eco1/flow/eco_patch_nets.txt of runs 026 and 028).
[[goal]]
figure = "nets_rerouted"
max    = 45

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
# Planted fault
# ============================================================================

# The ECO's bench must fail on the base rule: the patched merge stage is put
# back to the frozen one in the ECO's copy of the RTL.
[[fault]]
name  = "base_merge_rule"
build = "cp rtl/lir_merge.sv build/eco_sources/eco1/rtl/lir_merge.sv"
fails = "bench"

# ============================================================================
# Hand-off views
# ============================================================================

# The chip takes the ECO'd block. Its LEF abstract, Liberty models of each
# mode at SS, TT and FF and constraints by mode are committed under
# views/eco1/.
[[rebuilt]]
committed = "views/eco1/*.lef"
built     = "build/eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built     = "build/eco1/views/*.lib"

[[rebuilt]]
committed = "views/eco1/segrel_lir_*.sdc"
built     = "build/eco1/views/segrel_lir_*.sdc"
