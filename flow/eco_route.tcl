# ----------------------------------------------------------------------------
# eco_route.tcl    Routes the ECO's nets with every other wire held
# ----------------------------------------------------------------------------

# The router moves neighbouring wires and clock trunks even where they are
# fixed or dont_touch. In this scratch design every other net is made
# special, its wires turned into special wires, so that the router routes
# only the ECO's nets and keeps clear of the rest. Their wires are then
# spliced into the patched layout.
source flow/stage.tcl

tech_read_lef
read_def $build_dir/eco_patched.def
set block [ord::get_db_block]
apply_routing_layers

set channel [open $build_dir/eco_patch_nets.txt r]
set patch [split [string trim [read $channel]] \n]
close $channel

# ============================================================================
# Held nets
# ============================================================================

set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $patch} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held with $shapes shapes, [llength $patch] to route"

# ============================================================================
# Routing
# ============================================================================

foreach {layer adjustment} $global_route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/eco_route_congestion.rpt -verbose
detailed_route -output_drc $report_dir/eco_route_drc.rpt -no_timing \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -or_seed $route_seed -verbose 1

set unrouted {}
foreach name $patch {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { stop "ECO nets left without wire: [lrange $unrouted 0 9]" }

write_def $build_dir/eco_routed.def
