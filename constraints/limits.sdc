# ----------------------------------------------------------------------------
# limits.sdc    Design-rule limits of every mode, ps and fF
# ----------------------------------------------------------------------------

# Sourced by each mode after its clocks. The values are derived in the
# specification, section 7.3, and hold at every corner.

# Synthesis reads the constraints without these, so that its netlist stays
# the frozen release's, and the layout repairs to them from placement on.
if {[info exists ::skip_design_rule_limits]} {
    return
}

# ============================================================================
# Transition
# ============================================================================

set_max_transition 150 [current_design]
set_max_transition -clock_path 60 [all_clocks]

# ============================================================================
# Load and fanout
# ============================================================================

set_max_capacitance 60 [current_design]
set_max_fanout 32 [current_design]
