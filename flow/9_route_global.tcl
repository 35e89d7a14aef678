# ----------------------------------------------------------------------------
# 9_route_global.tcl    Global routing, repair on its wires, antennas
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/closing_procs.tcl
open_stage $build_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc

# ============================================================================
# Global routing
# ============================================================================

# The stage margins end here, so the constraints' own uncertainty stands.
foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/9_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corner_slack 9_grt_routed

# ============================================================================
# Repair on global routes
# ============================================================================

# Legalizing the hold buffers of the first round moves cells enough to shift
# the worst path by tens of ps, so a second round repairs on the wires as
# placed where setup or a limit still fails.
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin

    # Hold buffers stand on short wires of weak drivers, so the limits are
    # repaired again behind them.
    repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    cap_slvt $slvt_cap
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/9_grt_incremental.rpt

    estimate_parasitics -global_routing
    report_corner_slack 9_grt_round$round
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
    if {[sta::worst_slack -max] >= 0 && $limits == 0} break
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

# On global routes the tree's arrivals read high: the table engine's
# registers came 57 ps late here, against a fresh session on the same
# layout, and the 900 ps mean 16 ps above its routed figure. A macro clock
# pin far from the registers' mean is therefore reported here, and stops the
# flow only from routing on.
estimate_parasitics -global_routing
report_clock_arrivals 9_grt 0
report_corner_slack 9_grt
report_cells 9_grt

save_stage 9_grt
