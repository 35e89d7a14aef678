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

# The base's clock wires stay as they are, so that a metal-only change
# cannot move the tree's arrivals.
foreach name $patch {
    if {[[$block findNet $name] getSigType] eq "CLOCK"} { stop "the ECO would route the clock net $name again" }
}

# A net that an earlier pass freed still has its base wires here
foreach name $patch {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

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

# A call that leaves markers is continued from its wires, up to twice, each
# with another seed, since the same seed repeats the same moves.
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $report_dir/eco_route_drc.rpt -no_timing \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -or_seed [expr {$route_seed + $call - 1}] -verbose 1
    set channel [open $report_dir/eco_route_drc.rpt r]
    set markers [read $channel]
    close $channel
    set count [regexp -all -line {^violation type:} $markers]
    puts "ECO route: call $call left $count router markers"
    if {$count == 0} break
}

# A marker against a held wire cannot be cleared while that wire is held.
# Such held nets are added to the ECO's nets, and the rule routes again
# from the patched layout (exit 3). A marker between the ECO's own nets at
# a spare's pins is left to another spare: the spare is listed in
# eco_avoid.txt and the rule takes the spares again (exit 4). The rule
# makes three passes at most.
if {$count > 0} {
    set freed {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $markers] {
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            if {$name ni $patch && $name ni $freed} { lappend freed $name }
        }
    }
    foreach name $freed {
        if {[[$block findNet $name] getSigType] eq "CLOCK"} {
            stop "router markers against the clock net $name, whose wires the ECO keeps"
        }
    }
    if {[llength $freed]} {
        set channel [open $build_dir/eco_patch_nets.txt a]
        puts $channel [join $freed \n]
        close $channel
        puts "ECO route: $count router markers against held wires, freeing [join $freed { }] for the next pass"
        exit 3
    }
    set dbu [$block getDbUnitsPerMicron]
    set spares {}
    foreach {line x0 y0 x1 y1} [regexp -all -inline -line \
            {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $markers] {
        set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
        set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
        foreach inst [$block getInsts] {
            if {![regexp {^spare_c[0-9]+_} [$inst getName]]} continue
            set box [$inst getBBox]
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                if {[$inst getName] ni $spares} { lappend spares [$inst getName] }
            }
        }
    }
    if {![llength $spares]} { stop "$count router markers on the ECO's own nets, at no spare" }
    set channel [open $build_dir/eco_avoid.txt a]
    puts $channel [join $spares \n]
    close $channel
    puts "ECO route: $count router markers at [join $spares { }], which the next pass leaves out"
    exit 4
}

set unrouted {}
foreach name $patch {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { stop "ECO nets left without wire: [lrange $unrouted 0 9]" }

write_def $build_dir/eco_routed.def
