# ----------------------------------------------------------------------------
# func.sdc    Functional mode constraints, ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

# The core period is the speed grade's, which the flow and each sign-off
# configuration give in CORE_PERIOD_PS.
if {![info exists ::env(CORE_PERIOD_PS)]} {
    error "func.sdc: CORE_PERIOD_PS is not set"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode holds shift enable and test mode low, which selects the
# functional data pins of every scan flop and the reset synchronizers.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The chain inputs reach only the scan data pins that shift enable has just
# deselected, and the specification gives them no functional budget, so
# they are held too.
set_case_analysis 0 [get_ports scan_in*]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ============================================================================
# core_clk: descriptor and result
# ============================================================================

set desc_ports [get_ports desc_*]
set_input_delay {*}$core_outside -max 400 $desc_ports
set_input_delay {*}$core_outside -min 0 $desc_ports

set res_ports [get_ports res_*]
set_output_delay {*}$core_outside -max 450 $res_ports
set_output_delay {*}$core_outside -min 0 $res_ports

# ============================================================================
# ring_clk: register ring
# ============================================================================

set ring_in_ports [get_ports ring_in_*]
set_input_delay {*}$ring_outside -max 4000 $ring_in_ports
set_input_delay {*}$ring_outside -min 0 $ring_in_ports

set ring_out_ports [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 4000 $ring_out_ports
set_output_delay {*}$ring_outside -min 0 $ring_out_ports

# ============================================================================
# Resets
# ============================================================================

# A zero delay gives each reset pin a clock for check_setup. The bounds
# below take precedence on every path from it.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# Each reset is asserted asynchronously at its lir_reset_sync and released
# through it, so the pin has no clock. Its wire is bounded to one period of
# its own clock.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The layout's constraints keep the removal check at the synchronizers,
# which capture mode times.
if {![info exists ::layout_removal]} {
    # The pin is asynchronous, so it has no hold check.
    set_false_path -hold -from [get_ports core_rst_n]
}

# The same for the ring side, bounded to one ring period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
if {![info exists ::layout_removal]} {
    # The pin is asynchronous, so it has no hold check.
    set_false_path -hold -from [get_ports ring_rst_n]
}

# ============================================================================
# Crossings between core_clk and ring_clk
# ============================================================================

set core_crossing [get_cells {u_table_engine.response_* u_table_engine.core_in_reset*
                              u_table_engine.core_done* u_table_engine.core_ack*}]
set ring_crossing [get_cells {u_ring_node.request* u_ring_node.node_running*}]

# The core side holds its response word and status, and raises done,
# acknowledge and its reset state into the ring node's lir_sync. The ring
# side reads the word only after the synchronized done, so each bit only has
# to arrive within one core period of the others.
set_max_delay -ignore_clock_latency $core_period -from $core_crossing -to [get_clocks ring_clk]
# The clocks are asynchronous, so the crossing has no hold check.
set_false_path -hold -from $core_crossing -to [get_clocks ring_clk]

# The ring side holds its request word and raises the request and its reset
# state into the table engine's lir_sync instances. The core side reads the
# word only after the synchronized request, so the same bound applies.
set_max_delay -ignore_clock_latency $core_period -from $ring_crossing -to [get_clocks core_clk]
# The clocks are asynchronous, so the crossing has no hold check.
set_false_path -hold -from $ring_crossing -to [get_clocks core_clk]

# ============================================================================
# Design-rule limits
# ============================================================================

source constraints/limits.sdc

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
