# ----------------------------------------------------------------------------
# 10_route_detail.tcl    Fill, detailed routing and routed timing
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/closing_procs.tcl
open_stage $build_dir/9_grt.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc

# ============================================================================
# Fill
# ============================================================================

# Decap and filler cells go in ahead of the router, which then keeps its
# wires clear of their metal. The set-up lists one flavour of each, and the
# placer fills each gap with the flavour of its neighbours' implant, so every
# flavour of those cells is offered.
set fill_patterns [lsort -unique [lmap cell $filler_cells { regsub {_[A-Z]+$} $cell {_*} }]]
filler_placement $fill_patterns
global_connect
if {[catch {check_placement -verbose} message]} { stop "placement is not legal: $message" }
check_supply

# ============================================================================
# Detailed routing
# ============================================================================

detailed_route -output_drc $report_dir/10_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -or_seed $route_seed -verbose 1

set antennas [check_antennas -report_file $report_dir/10_route_antennas.rpt]
puts "Antennas: $antennas nets break the rules after routing"
if {$antennas > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $report_dir/10_route_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -or_seed $route_seed -verbose 1
    set antennas [check_antennas -report_file $report_dir/10_route_antennas.rpt]
    if {$antennas > 0} { stop "$antennas nets still break the antenna rules" }
}

detailed_route -check_only -output_drc $report_dir/10_route_check.rpt -verbose 0
set markers [router_markers $report_dir/10_route_check.rpt]
puts "Route: $markers router markers"
set faults [wiring_faults]
puts "Route: $faults wiring faults"

# ============================================================================
# Save before extraction
# ============================================================================

# Extraction drops the router's patches, so the database is written first.
save_stage 10_route
report_cells 10_route

# ============================================================================
# Routed timing
# ============================================================================

extract_routed $build_dir/10_route.spef
report_clock_arrivals 10_route
check_skew 10_route 0
report_corner_slack 10_route
