# ----------------------------------------------------------------------------
# trial_top.sdc    Hold constraints of the trial top, ps and fF
# ----------------------------------------------------------------------------

# The session sets trial_mode (func, shift or capture) and trial_flat (1 with
# the block's netlist, 0 with its timing model). Only hold is reported, so
# the setup bounds of the block's constraints are left out.
foreach name {trial_mode trial_flat} {
    if {![info exists ::$name]} { error "trial_top.sdc: $name is not set" }
}
set mode $::trial_mode
if {$mode ni {func shift capture}} { error "trial_top.sdc: unknown mode $mode" }

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "func"} {
    if {![info exists ::env(CORE_PERIOD_PS)]} { error "trial_top.sdc: CORE_PERIOD_PS is not set" }
    set core_period $::env(CORE_PERIOD_PS)
} else {
    set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]
set_propagated_clock [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# The test pins are top ports. The block's pins that its constraints hold
# are driven by top registers here, so each is held at that register's
# output.
switch $mode {
    func {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        set_case_analysis 0 [get_pins u_launch_scan_in_*/QN]
    }
    shift {
        set_case_analysis 1 [get_ports {scan_en test_mode}]
        set_case_analysis 1 [get_pins {u_launch_core_rst_n/QN u_launch_ring_rst_n/QN}]
    }
    capture {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports test_mode]
    }
}

# ============================================================================
# Port drive and load
# ============================================================================

# The top's ports take the block's driving cell, so that the root buffers
# see the slew that the block's own clock pins are given.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ============================================================================
# Resets
# ============================================================================

if {$mode eq "func"} {
    # Each reset pin is asynchronous in func, so it has no hold check, as in
    # the block's constraints.
    set_false_path -hold -from [get_cells {u_launch_core_rst_n u_launch_ring_rst_n}]
}

# ============================================================================
# Crossings inside the block
# ============================================================================

# With the block's netlist the crossings are those of the block's
# constraints under the instance's name. The timing model holds its own.
if {$::trial_flat} {
    set core_crossing [get_cells {u_block/u_table_engine.response_* u_block/u_table_engine.core_in_reset*
                                  u_block/u_table_engine.core_done* u_block/u_table_engine.core_ack*}]
    set ring_crossing [get_cells {u_block/u_ring_node.request* u_block/u_ring_node.node_running*}]

    # The clocks are asynchronous, so the crossing has no hold check.
    set_false_path -hold -from $core_crossing -to [get_clocks ring_clk]
    # The clocks are asynchronous, so the crossing has no hold check.
    set_false_path -hold -from $ring_crossing -to [get_clocks core_clk]
}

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
