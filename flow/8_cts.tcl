# ----------------------------------------------------------------------------
# 8_cts.tcl    Clock trees and post-tree repair
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/closing_procs.tcl
open_stage $build_dir/7_place.odb
read_constraints constraints/flow.sdc

# ============================================================================
# Clock trees
# ============================================================================

# The macros' clock pins stay on their clock. The tree builder takes them as
# sinks of the register tree and balances them with the registers, which the
# arrival report below holds to the skew limit.
set_clock_uncertainty -setup [expr {$setup_uncertainty + $cts_setup_margin}] [get_clocks $flow_clocks]
set tree_options {}
if {[info exists clock_buffer_distance]} {
    lappend tree_options -distance_between_buffers $clock_buffer_distance
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr $clock_rule_levels {*}$tree_options

report_cts -out_file $report_dir/8_cts_tree.rpt

# Trunks behind the clock gates, which the tree builder leaves at single
# spacing, get its rule too where they do not span a macro. In run 029 they
# read 19% more capacitance per um than the root's trunks, which have the
# rule. Over the banks M6 alone runs horizontally, and trunks that span a
# bank with double spacing were routed round it (runs/030).
set rules [[ord::get_db_block] getNonDefaultRules]
if {[llength $rules] != 1} { stop "the tree made [llength $rules] spacing rules, not one" }
set rule [[lindex $rules 0] getName]
foreach net [clock_trunk_nets] {
    if {[$net getNonDefaultRule] eq "NULL" && ![spans_macro $net]} {
        assign_ndr -ndr $rule -net [$net getName]
    }
}
report_clock_rules
foreach clock $flow_clocks {
    report_clock_root $clock
}

# ============================================================================
# Constraints behind the tree
# ============================================================================

# Port budgets count from the mean register arrival once the tree stands,
# so the constraints are read again. The stage margin goes on top.
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set_clock_uncertainty -setup [expr {$setup_uncertainty + $cts_setup_margin}] [get_clocks $flow_clocks]
estimate_tree
report_clock_arrivals 8_cts_tree
report_corner_slack 8_cts_tree

# ============================================================================
# Repair
# ============================================================================

# The tree stage's figure is the last to see sizing over the whole block,
# so hold is padded here far enough to stand without later repair.
set before [cell_state]
repair_design {*}$repair_case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
set before [report_changes 8_cts design $before]
repair_timing -setup -skip_last_gasp
set before [report_changes 8_cts setup $before]
repair_timing -hold -hold_margin $cts_hold_margin -setup_margin $cts_hold_setup_margin
set before [report_changes 8_cts hold $before]

# Hold buffers stand on short wires of weak drivers, so the limits are
# repaired again behind them.
repair_design {*}$repair_case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
cap_slvt $slvt_cap
report_changes 8_cts limits $before

detailed_placement
global_connect
if {[catch {check_placement -verbose} message]} { stop "placement is not legal: $message" }
check_macros $macro_orientations
check_supply

# ============================================================================
# Report and save
# ============================================================================

estimate_tree
report_clock_arrivals 8_cts
check_skew 8_cts
report_corner_slack 8_cts
report_cells 8_cts
report_port_tree $scan_enable_port

save_stage 8_cts
