# ----------------------------------------------------------------------------
# 12_finish.tcl    Final checks, database, DEF, netlist and parasitics
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/closing_procs.tcl
open_stage $build_dir/11_eco.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc

# ============================================================================
# Checks
# ============================================================================

global_connect
if {[catch {check_placement -verbose} message]} { stop "placement is not legal: $message" }
check_macros $macro_orientations
check_supply

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { stop "[$inst getName] is not placed" }
}

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { stop "$unrouted signal nets have no wire" }

set antennas [check_antennas -report_file $report_dir/12_finish_antennas.rpt]
if {$antennas > 0} { stop "$antennas nets break the antenna rules" }

detailed_route -check_only -output_drc $report_dir/12_finish_drc.rpt -verbose 0
set markers [router_markers $report_dir/12_finish_drc.rpt]
puts "Finish: $markers router markers"
if {$markers > 0} { stop "$markers router markers on the final layout" }

set faults [wiring_faults]
puts "Finish: $faults wiring faults"
if {$faults > 0} { stop "$faults wiring faults on the final layout" }

# ============================================================================
# Final database, DEF and netlist
# ============================================================================

# Extraction drops the router's patches, so these are written first.
write_db $build_dir/final.odb
write_def $build_dir/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/final.v

# ============================================================================
# Parasitics and final timing
# ============================================================================

extract_routed $build_dir/final.spef

report_clock_arrivals 12_finish
report_corner_slack 12_finish

# A metal-only ECO cannot repair a limit, so the finish stage stops on one.
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "Finish: $limits slew and load limit violations"
if {$limits > 0} { stop "$limits pins break a slew or load limit on the final layout" }
report_cells 12_finish
report_design_area
report_power -corner ss > $report_dir/12_finish_power.rpt
