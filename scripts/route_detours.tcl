# ----------------------------------------------------------------------------
# route_detours.tcl    Net loads on global routes against the estimate
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/closing_procs.tcl

set database [expr {[info exists ::env(DETOUR_DB)] ? $::env(DETOUR_DB) : "$build_dir/8_cts.odb"}]
set report   [expr {[info exists ::env(DETOUR_REPORT)] ? $::env(DETOUR_REPORT) : "$report_dir/route_detours.rpt"}]
set gain_ff  5.0

open_stage $database
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set block [ord::get_db_block]

# ============================================================================
# Macro boxes
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macros]} { stop "no macro in $database" }

# A net crosses a macro where the macro splits its pins' box in two.
proc crossed_macro {net} {
    set box [$net getTermBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach macro $::macros {
        lassign $macro name mx0 my0 mx1 my1
        if {$mx0 > $x0 && $mx1 < $x1 && $my0 <= $y1 && $my1 >= $y0} { return $name }
        if {$my0 > $y0 && $my1 < $y1 && $mx0 <= $x1 && $mx1 >= $x0} { return $name }
    }
    return ""
}

# ============================================================================
# Loads on both estimates
# ============================================================================

proc signal_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} continue
        set timed [get_nets -quiet [$net getName]]
        if {$timed eq ""} continue
        lappend nets $net $timed
    }
    return $nets
}

estimate_parasitics -placement
set nets [signal_nets]
set placed {}
foreach {net timed} $nets {
    lappend placed [get_property $timed capacitance]
}

foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing

# ============================================================================
# Report
# ============================================================================

set total_placed 0.0
set total_routed 0.0
set gained 0
set gained_crossing 0
set crossing 0
set crossing_gain 0.0
set rows {}
foreach {net timed} $nets placed_load $placed {
    set routed_load [get_property $timed capacitance]
    set gain [expr {$routed_load - $placed_load}]
    set total_placed [expr {$total_placed + $placed_load}]
    set total_routed [expr {$total_routed + $routed_load}]
    set macro [crossed_macro $net]
    if {$macro ne ""} {
        incr crossing
        set crossing_gain [expr {$crossing_gain + $gain}]
    }
    if {$gain > $gain_ff} {
        incr gained
        if {$macro ne ""} { incr gained_crossing }
        lappend rows [list $gain $placed_load $routed_load [$net getName] $macro]
    }
}
if {$total_placed <= 0} { stop "no signal net load was read" }

set channel [open $report w]
set lines [list \
    [format "nets %d, load %.1f pF estimated, %.1f pF on global routes (%+.1f%%)" [expr {[llength $nets] / 2}] \
        [expr {$total_placed / 1000}] [expr {$total_routed / 1000}] \
        [expr {100 * ($total_routed - $total_placed) / $total_placed}]] \
    [format "nets gaining over %.0f fF: %d, of which %d cross a macro" $gain_ff $gained $gained_crossing] \
    [format "nets crossing a macro: %d, gaining %.1f pF" $crossing [expr {$crossing_gain / 1000}]]]
foreach line $lines {
    puts "DETOURS: $line"
    puts $channel $line
}
puts $channel ""
puts $channel [format "%8s %8s %8s  %-40s %s" "gain fF" "est fF" "grt fF" net "macro crossed"]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 49] {
    lassign $row gain placed_load routed_load name macro
    puts $channel [format "%8.1f %8.1f %8.1f  %-40s %s" $gain $placed_load $routed_load $name $macro]
}
close $channel
puts "DETOURS: report $report"
