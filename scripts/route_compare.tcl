# ----------------------------------------------------------------------------
# route_compare.tcl    Global-route estimate against routed wires, by net
# ----------------------------------------------------------------------------

# COMPARE_SIDE=global opens 9_grt.odb, estimates on the saved guides and
# writes the worst COMPARE_PATHS setup paths at SS (default 10) with their
# nets. COMPARE_SIDE=routed then opens 10_route.odb with its SPEF, times the
# same paths through the same pins and edges, and writes the routed wires of
# the same nets. scripts/route_compare.py joins the two.

source flow/stage.tcl
source flow/closing_procs.tcl

proc fail {text} {
    puts "ROUTE COMPARE FAIL: $text"
    exit 1
}

set side       [expr {[info exists ::env(COMPARE_SIDE)] ? $::env(COMPARE_SIDE) : "global"}]
set out_dir    [expr {[info exists ::env(COMPARE_DIR)] ? $::env(COMPARE_DIR) : "$build_dir/route_compare"}]
set path_count [expr {[info exists ::env(COMPARE_PATHS)] ? $::env(COMPARE_PATHS) : 10}]
if {$side ni {global routed}} { fail "COMPARE_SIDE must be global or routed, not $side" }
if {![string is integer -strict $path_count] || $path_count < 1} { fail "COMPARE_PATHS must be a count" }

switch -- $side {
    global {
        set database $build_dir/9_grt.odb
        set spef ""
    }
    routed {
        set database $build_dir/10_route.odb
        set spef $build_dir/10_route.spef
    }
}
foreach file [concat $database $spef] {
    if {![file readable $file]} { fail "missing $file" }
}
if {$side eq "routed" && ![file readable $out_dir/paths_global.tsv]} {
    fail "missing $out_dir/paths_global.tsv (run COMPARE_SIDE=global first)"
}
file mkdir $out_dir

if {[catch {open_stage $database} message]} { fail "cannot open $database: $message" }
set segments [file rootname $database].segments
if {$side eq "global" && [file exists $segments]} { read_global_route_segments $segments }
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Parasitics
# ============================================================================

# The estimate is also written as SPEF, for R and C by net; a file per
# corner, of which the script joins the SS one.
if {$side eq "global"} {
    if {[catch {estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef} message]} {
        fail "estimate on global routes failed: $message"
    }
    if {![file readable $out_dir/estimate_ss.spef]} { fail "estimate wrote no $out_dir/estimate_ss.spef" }
} else {
    if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }
}

# ============================================================================
# Helpers
# ============================================================================

proc um {dbu} { expr {double($dbu) / $::dbu} }

proc find_db_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { fail "net $name not found in $::database" }
    return $net
}

# Wire capacitance of the timer at SS, in fF. tee runs its command at the
# global level, so the command is built as a list.
proc timer_wire_cap {name} {
    tee -variable ::net_report -quiet [list report_net -corner ss -digits 4 $name]
    set text $::net_report
    foreach line [split $text \n] {
        if {[regexp {^\s*Wire capacitance:\s+([-0-9.eE+]+)\s*$} $line -> value]} { return $value }
    }
    fail "no wire capacitance for $name in report_net: [string range $text 0 200]"
}

proc routing_layers {} {
    set layers {}
    set inside 0
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getName] eq $::min_routing_layer} { set inside 1 }
        if {$inside} { lappend layers [$layer getName] }
        if {[$layer getName] eq $::max_routing_layer} break
    }
    return $layers
}
set layers [routing_layers]
set via_layers [concat M1 [lrange $layers 0 end-1]]

# A pin in the paths file must exist in this database too.
proc find_named_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} { return $pin }
    set port [get_ports -quiet $name]
    if {![llength $port]} { fail "pin $name not found in $::database" }
    return $port
}

# ============================================================================
# Paths
# ============================================================================

# Each point of a path: its pin, edge, arrival in ps and the net on it
proc write_points {channel index path_end} {
    set slack [format %.2f [expr {1e12 * [$path_end slack]}]]
    set number 0
    foreach point [$path_end points] {
        set pin [$point pin]
        set net [sta::Pin_net $pin]
        set net_name [expr {$net eq "NULL" || $net eq "" ? "-" : [get_full_name $net]}]
        set direction [expr {[sta::Pin_is_driver $pin] ? "out" : "in"}]
        puts $channel [join [list $index $slack $number [get_full_name $pin] $direction [$point edge] \
            [format %.3f [expr {1e12 * [$point arrival]}]] $net_name] \t]
        incr number
    }
}

set header [join {path slack point pin direction edge arrival_ps net} \t]
if {$side eq "global"} {
    set path_ends [find_timing_paths -path_delay max -corner ss -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    if {[llength $path_ends] < $path_count} {
        fail "only [llength $path_ends] setup paths at ss, $path_count asked"
    }
    set channel [open $out_dir/paths_global.tsv w]
    puts $channel $header
    set index 0
    foreach path_end [lrange $path_ends 0 [expr {$path_count - 1}]] {
        write_points $channel $index $path_end
        incr index
    }
    close $channel
} else {
    set paths [dict create]
    set channel [open $out_dir/paths_global.tsv r]
    gets $channel line
    if {$line ne $header} { fail "paths_global.tsv: unexpected header $line" }
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 8} { fail "paths_global.tsv: unparsed line $line" }
        lassign $fields index slack number pin direction edge
        if {$edge ni {^ v}} { fail "paths_global.tsv: unparsed edge in $line" }
        dict lappend paths $index [list $pin $edge]
    }
    close $channel
    if {![dict size $paths]} { fail "paths_global.tsv holds no path" }

    # The routed path goes through every pin of the estimated one with the
    # same edges, so the stages line up one for one.
    set channel [open $out_dir/paths_routed.tsv w]
    puts $channel $header
    dict for {index points} $paths {
        set options {}
        foreach point [lrange $points 0 end-1] {
            lassign $point name edge
            set through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}]
            lappend options $through [find_named_pin $name]
        }
        lassign [lindex $points end] name edge
        lappend options [expr {$edge eq "^" ? "-rise_to" : "-fall_to"}] [find_named_pin $name]
        set found [find_timing_paths -path_delay max -corner ss -group_path_count 1 {*}$options]
        if {[llength $found] != 1} { fail "path $index not found on the routed database" }
        set path_end [lindex $found 0]
        if {[llength [$path_end points]] != [llength $points]} {
            fail "path $index has [llength [$path_end points]] points routed, [llength $points] estimated"
        }
        write_points $channel $index $path_end
    }
    close $channel
}

# ============================================================================
# Nets
# ============================================================================

# Nets of the paths, each once, from the estimated side's file
set net_names {}
set channel [open $out_dir/paths_global.tsv r]
gets $channel line
while {[gets $channel line] >= 0} {
    set net_name [lindex [split $line \t] 7]
    if {$net_name ne "-" && $net_name ni $net_names} { lappend net_names $net_name }
}
close $channel

proc net_common {net} {
    set box [$net getTermBBox]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set driver_name [[$net get1stBTerm] getName]
        set driver_cell port
    } else {
        set driver_name [string map {\\ ""} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        set driver_cell [[[$driver getInst] getMaster] getName]
    }
    set fanout [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
    set hpwl [expr {[um [$box dx]] + [um [$box dy]]}]
    return [list $fanout $driver_name $driver_cell [format %.3f $hpwl]]
}

# Lengths by layer and vias by lower layer, as dicts
proc zeroed {keys} {
    set values [dict create]
    foreach key $keys { dict set values $key 0.0 }
    return $values
}

# Guides on global routes
# Each route segment is saved as one box spanning whole gcells on its own
# layer (via layer equal to its layer), and each via as a one-gcell box on
# both its layers. The span of a segment box counts both end gcells whole,
# as report_wire_length does. The centre reading runs between the centres of
# the end gcells, as the route itself does. A via is counted at its lower
# box, so that pin-access boxes on M1 count as V1.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

proc gcell_end {lines low high} {
    set first ""
    set last ""
    foreach value $lines {
        if {$value > $low && $first eq ""} { set first $value }
        if {$value < $high} { set last $value }
    }
    return [list [expr {$first - $low}] [expr {$high - $last}]]
}

proc guide_lengths {net} {
    set span [zeroed $::layers]
    set centre [zeroed $::layers]
    set vias [zeroed $::via_layers]
    set across 0
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set name [$layer getName]
        set via_layer [$guide getViaLayer]
        set box [$guide getBox]
        if {$via_layer ne "NULL" && [$via_layer getName] ne $name} {
            if {[$via_layer getRoutingLevel] == [$layer getRoutingLevel] + 1} {
                if {![dict exists $vias $name]} { fail "[$net getName]: via guide from $name, outside the routing layers" }
                dict set vias $name [expr {[dict get $vias $name] + 1}]
            }
            continue
        }
        if {$name ni $::layers} { fail "[$net getName]: guide segment on $name, outside the routing layers" }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            set length [$box dx]
            lassign [gcell_end $::grid_x [$box xMin] [$box xMax]] first last
            if {[$box dy] > $length} { incr across }
        } else {
            set length [$box dy]
            lassign [gcell_end $::grid_y [$box yMin] [$box yMax]] first last
            if {[$box dx] > $length} { incr across }
        }
        dict set span $name [expr {[dict get $span $name] + [um $length]}]
        dict set centre $name [expr {[dict get $centre $name] + [um [expr {$length - ($first + $last) / 2.0}]]}]
    }
    return [list $span $centre $vias $across]
}

# Routed wires, from the wire's path encoding: each point after the first
# of a path adds the Manhattan step on the current layer, and a via moves
# the current layer. Patches (RECT) add no length.
proc routed_lengths {net} {
    set length [zeroed $::layers]
    set vias [zeroed $::via_layers]
    set wire [$net getWire]
    if {$wire eq "NULL"} { fail "net [$net getName] has no routed wire in $::database" }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous ""
        } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            set name [[$decoder getLayer] getName]
            if {$previous ne ""} {
                set step [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
                if {$step > 0} {
                    if {![dict exists $length $name]} { fail "[$net getName]: wire on $name, outside the routing layers" }
                    dict set length $name [expr {[dict get $length $name] + [um $step]}]
                }
            }
            set previous $point
        } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set bottom [[$via getBottomLayer] getName]
            if {![dict exists $vias $bottom]} { fail "[$net getName]: via from $bottom, outside the routing layers" }
            dict set vias $bottom [expr {[dict get $vias $bottom] + 1}]
        }
    }
    set total 0.0
    dict for {name value} $length { set total [expr {$total + $value}] }
    if {abs($total - [um [$wire getLength]]) > 0.01 * [um [$wire getLength]] + 0.1} {
        fail [format "%s: decoded %.3f um against the wire's own %.3f um" [$net getName] $total [um [$wire getLength]]]
    }
    return [list $length $vias]
}

proc layer_columns {prefix} { lmap layer $::layers { string cat $prefix $layer } }
proc via_columns {} { lmap layer $::via_layers { string cat via_ $layer } }

set channel [open $out_dir/nets_$side.tsv w]
if {$side eq "global"} {
    puts $channel [join [concat net fanout driver driver_cell hpwl_um wire_cap_ff \
        [layer_columns span_] [layer_columns centre_] [via_columns] across] \t]
} else {
    puts $channel [join [concat net fanout driver driver_cell hpwl_um wire_cap_ff \
        [layer_columns routed_] [via_columns]] \t]
}
foreach net_name $net_names {
    set net [find_db_net $net_name]
    set row [concat [list $net_name] [net_common $net] [timer_wire_cap $net_name]]
    if {$side eq "global"} {
        lassign [guide_lengths $net] span centre vias across
        if {![llength [$net getGuides]]} { fail "net $net_name has no guides in $database" }
        foreach values [list $span $centre] {
            foreach layer $layers { lappend row [format %.3f [dict get $values $layer]] }
        }
        foreach layer $via_layers { lappend row [expr {int([dict get $vias $layer])}] }
        lappend row $across
    } else {
        lassign [routed_lengths $net] length vias
        foreach layer $layers { lappend row [format %.3f [dict get $length $layer]] }
        foreach layer $via_layers { lappend row [expr {int([dict get $vias $layer])}] }
    }
    puts $channel [join $row \t]
}
close $channel

# Per-layer values that the estimate used
if {$side eq "global"} {
    set channel [open $out_dir/layer_rc.tsv w]
    puts $channel [join {layer direction resistance_kohm_um capacitance_ff_um} \t]
    foreach {layer resistance capacitance} $layer_rc {
        if {$layer ni $layers} continue
        puts $channel [join [list $layer [[[ord::get_db_tech] findLayer $layer] getDirection] $resistance $capacitance] \t]
    }
    close $channel
}

puts "ROUTE COMPARE DONE: $side side of $build_dir, [llength $net_names] nets into $out_dir"
