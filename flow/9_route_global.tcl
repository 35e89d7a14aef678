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

# A trunk that its spacing rule pushed round a crowded region, most often
# over the banks, where M6 alone runs horizontally, is routed again without
# the rule (runs/030).
set estimates [trunk_estimates]
write_global_route_segments $build_dir/9_grt_first.segments
set detoured [detoured_trunks $estimates [route_lengths $build_dir/9_grt_first.segments] \
    $clock_detour_factor $clock_detour_excess]
foreach item $detoured {
    lassign $item name routed estimate
    puts [format "Clock: %s routed %.1f um against %.1f um estimated, its rule taken off" $name $routed $estimate]
    [[ord::get_db_block] findNet $name] setNonDefaultRule NULL
}
puts "Clock: [llength $detoured] of [dict size $estimates] trunks over $clock_detour_factor times their estimate"
if {[llength $detoured]} {
    global_route -congestion_report_file $report_dir/9_grt_congestion.rpt -verbose
    write_global_route_segments $build_dir/9_grt_again.segments
    set routes [route_lengths $build_dir/9_grt_again.segments]
    foreach item $detoured {
        lassign $item name first estimate
        puts [format "Clock: %s routed %.1f um without its rule, %.1f um with it, %.1f um estimated" \
            $name [dict get $routes $name] $first $estimate]
    }
}

estimate_parasitics -global_routing
report_clock_arrivals 9_grt_routed 0
report_corner_slack 9_grt_routed
save_routes 9_grt_routed
