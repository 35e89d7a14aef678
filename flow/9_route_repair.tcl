# ----------------------------------------------------------------------------
# 9_route_repair.tcl    Repair on global routes, antennas
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/closing_procs.tcl

# Each round starts from the routes that the last one saved, so that the
# stage reads its wires exactly as any later session does. Within a session
# that had routed the whole block, the nets that an incremental route
# touched read up to 8 ps faster than the same routes read back.
set round $::env(REPAIR_ROUND)
set previous [expr {$round == 1 ? "9_grt_routed" : "9_grt_round[expr {$round - 1}]"}]
open_routes $previous
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_parasitics -global_routing

# ============================================================================
# Repair on global routes
# ============================================================================

# Only what fails is repaired here: the cells of setup paths under the
# repair's target, hold ends under the floor and nets over a limit. The
# limits keep their share in hand, because the routed rounds mend only a few
# nets. Setup is timed again once the hold buffers are legal, and a second
# round runs where setup or a limit then fails.
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                  + [sta::max_fanout_violation_count]}]
set stage 9_grt_round$round
if {$round > 1 && [sta::worst_slack -max] >= 0 && $limits == 0} {
    puts "Repair: $previous left nothing failing, so round $round repairs nothing"
} else {
    global_route -start_incremental
    set before [cell_state]
    repair_design {*}$repair_case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    set before [report_changes $stage design $before]
    repair_timing -setup -skip_last_gasp {*}$repair_failing_paths
    set before [report_changes $stage setup $before]

    # Hold is judged on the tree stage's estimate, whose clock arrivals the
    # routed block keeps. The global routes read the FF skew 6 to 12 ps
    # above both (runs/028), which took up to 15.9 ps of hold in run 027.
    estimate_tree
    report_corner_slack ${stage}_tree_estimate
    report_clock_arrivals ${stage}_tree_estimate 0
    check_skew 9_grt
    repair_timing -hold -hold_margin $hold_floor {*}$repair_hold_floor
    set before [report_changes $stage hold $before]
    estimate_parasitics -global_routing

    # Hold buffers stand on short wires of weak drivers, so the limits are
    # repaired again behind them.
    repair_design {*}$repair_case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    cap_slvt $slvt_cap
    report_changes $stage limits $before
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/9_grt_incremental.rpt
    estimate_parasitics -global_routing
}
report_corner_slack $stage
if {$round == 1} {
    save_routes $stage
    exit
}

global_connect
if {[catch {check_placement -verbose} message]} { stop "placement is not legal: $message" }

# ============================================================================
# Antennas
# ============================================================================

set antennas [check_antennas -report_file $report_dir/9_grt_antennas.rpt]
puts "Antennas: $antennas nets break the rules on global routes"
if {$antennas > 0} {
    repair_antennas -jumper_only
    set antennas [check_antennas -report_file $report_dir/9_grt_antennas.rpt]
    puts "Antennas: $antennas nets after repair"
}

# ============================================================================
# Report and save
# ============================================================================

# A macro clock pin far from the registers' mean is reported here, and
# stops the flow only from routing on, where the arrivals are extracted.
estimate_parasitics -global_routing
report_clock_arrivals 9_grt 0
report_corner_slack 9_grt
report_cells 9_grt

save_routes 9_grt
write_def $build_dir/9_grt.def
