# ----------------------------------------------------------------------------
# flow.sdc    Layout constraints, functional with shift enable free
# ----------------------------------------------------------------------------

# The reset pins keep their removal check at the synchronizers, so that the
# layout repairs it as capture mode needs.
set ::layout_removal 1
source constraints/func.sdc

# ============================================================================
# Mode
# ============================================================================

# The layout releases shift enable and the chain inputs, so that the shift
# paths through every scan data pin are timed and get hold repair.
unset_case_analysis [get_ports {scan_en scan_in*}]

# Test mode is static in every mode. The timer computes no transition on a
# net held by case analysis, so the layout releases test mode for the repair
# to see its nets, and times nothing from it.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# With test mode free, each reset pin would also reach the block through its
# synchronizer's bypass, which functional mode holds closed.
set_false_path -through [get_pins {u_core_reset.u_bypass/A2 u_ring_reset.u_bypass/A2}]

# ============================================================================
# core_clk and ring_clk: scan ports
# ============================================================================

# Shift runs at a tenth of the core clock, so the scan ports on the core
# clock get the shift budget's share of the functional period (4000 of
# 10000 ps becomes 400 of 1000 ps). The ring chain's input keeps the ring
# clock's budget, and its output is gated by shift enable, so it is timed on
# the core clock with the others.
set scan_core_budget [expr {0.4 * $core_period}]
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                 scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max $scan_core_budget $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs

set_input_delay {*}$ring_outside -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]

set_output_delay {*}$core_outside -max $scan_core_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# Shift enable reaches the ring chain's scan pins, and the ring chain's last
# flop reaches scan_out[8], across the two clocks. Shift gives these paths
# one core period, which is the nearest edge pair only where the core period
# divides the ring period (at 900 ps a ring edge falls 100 ps after a core
# edge). They are bounded to one core period at every grade.
set_max_delay $core_period -from [get_ports scan_en] -to [get_clocks ring_clk]
set_max_delay $core_period -from [get_clocks ring_clk] -to [get_ports {scan_out[8]}]

# Shift enable reaches the chain outputs only through their output gates.
# In shift that path has 2000 ps between the two 4000 ps port budgets, which
# the functional clock used here cannot express.
set_max_delay 2000 -from [get_ports scan_en] -to [get_ports scan_out*]
