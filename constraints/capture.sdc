# ----------------------------------------------------------------------------
# capture.sdc    Scan capture mode constraints, ps and fF
# ----------------------------------------------------------------------------

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Capture holds shift enable low and test mode high, which selects the
# functional data pins of every scan flop, leaves each clock gate to its
# functional enable and bypasses the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Port drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# ============================================================================
# core_clk: descriptor, result, core chains and core reset
# ============================================================================

# The tester drives both resets through the synchronizers' bypass, so each
# is a port of its own clock here.
set core_inputs [get_ports {desc_* scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                            scan_en test_mode core_rst_n}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set core_outputs [get_ports {res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ============================================================================
# ring_clk: register ring, ring chain and ring reset
# ============================================================================

set ring_inputs [get_ports {ring_in_* scan_in[8] ring_rst_n}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_* scan_out[8]}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# ============================================================================
# Crossings between core_clk and ring_clk
# ============================================================================

# The two clocks stay asynchronous in capture, so the crossings keep the
# functional bounds.
set core_crossing [get_cells {u_table_engine.response_* u_table_engine.core_in_reset*
                              u_table_engine.core_done* u_table_engine.core_ack*}]
set ring_crossing [get_cells {u_ring_node.request* u_ring_node.node_running*}]

# The core side holds its response word and status, and raises done,
# acknowledge and its reset state into the ring node's lir_sync. The ring
# side reads the word only after the synchronized done, so each bit only has
# to arrive within one core period of the others.
set_max_delay -ignore_clock_latency 1000 -from $core_crossing -to [get_clocks ring_clk]
# The clocks are asynchronous, so the crossing has no hold check.
set_false_path -hold -from $core_crossing -to [get_clocks ring_clk]

# The ring side holds its request word and raises the request and its reset
# state into the table engine's lir_sync instances. The core side reads the
# word only after the synchronized request, so the same bound applies.
set_max_delay -ignore_clock_latency 1000 -from $ring_crossing -to [get_clocks core_clk]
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
