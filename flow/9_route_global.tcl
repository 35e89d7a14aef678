# ----------------------------------------------------------------------------
# 9_route_global.tcl    Global routing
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
report_clock_arrivals 9_grt_routed 0
report_corner_slack 9_grt_routed
save_routes 9_grt_routed
