# ----------------------------------------------------------------------------
# stage.tcl    Loading, checks and saving shared by the stages
# ----------------------------------------------------------------------------

source build/tech/setup.tcl
source flow/settings.tcl
source flow/spare_cells.tcl

# Repair options and estimates beyond OpenROAD's come from the tool's hook
# (LAYOUT_OPTIONS). Where none is named, the options are empty and the
# tree's estimate is OpenROAD's own from placement.
set repair_case_ports    {}
set repair_failing_paths {}
set repair_hold_floor    {}
proc estimate_tree {} { estimate_parasitics -placement }
proc wiring_faults {} { stop "no check of the routed wiring is named for this tool" }
if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} {
    source $::env(LAYOUT_OPTIONS)
}

# A trial runs the stages in a build folder of its own (FLOW_DIR).
set build_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $build_dir/reports
file mkdir $report_dir

proc stop {text} {
    puts "STOP: $text"
    exit 1
}

# ============================================================================
# Loading
# ============================================================================

proc apply_routing_layers {} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_layer-$::max_routing_layer
}

proc apply_wire_rc {} {
    foreach {layer resistance capacitance} $::layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
    lassign $::clock_wire_fit resistance capacitance ratio
    set_wire_rc -clock -resistance [expr {$resistance * $ratio}] -capacitance [expr {$capacitance * $ratio}]
}

proc open_stage {database} {
    if {![file readable $database]} { stop "missing $database" }
    read_db $database
    tech_read_liberty
    tech_apply
    apply_wire_rc
    apply_routing_layers
}

# Every query in the constraints must find something; the queries are made
# strict while the file is read.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                set ::unmatched_query "QUERY $args"
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set ::unmatched_query ""
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query ""
        rename ::loose_$query ::$query
    }
    if {$::unmatched_query ne ""} { stop "$sdc: $::unmatched_query matches nothing" }
    if {$failed} { stop "$sdc: $message" }
    check_endpoints
}

# Spare flops have their clock tied low, so they alone may stand unclocked:
# by name, each once, and all of them. Any other unclocked or unconstrained
# endpoint stops the flow.
proc check_endpoints {} {
    tee -variable ignored -quiet {report_worst_slack -max}
    tee -variable found -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
    set spares [spare_flops]
    set listed {}
    set others {}
    set declared 0
    foreach line [split $found \n] {
        if {[string trim $line] eq ""} continue
        if {[regexp {There (?:is|are) ([0-9]+) (?:unconstrained|unclocked)} $line -> count]} {
            incr declared $count
        } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
            if {[regexp {^(.*)/CLK$} $pin -> inst] && $inst in $spares && $inst ni $listed} {
                lappend listed $inst
            } else {
                lappend others $pin
            }
        } else {
            lappend others "unparsed: [string trim $line]"
        }
    }
    if {[llength $others] || $declared != [llength $listed] + [llength $others] ||
        [llength $listed] != [llength $spares]} {
        puts $found
        stop [format "constraints leave endpoints untimed: %d listed, %d of %d spare flops, others %s" \
            $declared [llength $listed] [llength $spares] [lrange $others 0 4]]
    }
    if {[llength $spares]} { puts "Endpoints: [llength $spares] spare flops unclocked, as placed" }
}

# ============================================================================
# Queries
# ============================================================================

proc microns {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

proc macro_insts {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Areas as sign-off counts utilization: cells, taps and macros over the core
proc design_areas {} {
    set cells 0.0
    set taps 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [master_area $master]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    return [dict create cells $cells taps $taps macros $macros core $core_area \
        utilization [expr {$core_area > 0 ? ($cells + $taps + $macros) / $core_area : 0}]]
}

# A laid-down macro has its pins on a horizontal edge, reached on M4 and
# from M5, so it is shifted until its pins lie on the tracks of both layers,
# towards the middle of the core.
proc place_on_track {inst x y orientation} {
    set pitch 0.048
    set x [expr {round($x / $pitch) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus PLACED

    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set pin [[$inst findITerm clk] getBBox]
    set x_offset [microns [lindex [[$block findTrackGrid [$tech findLayer M5]] getGridX] 0]]
    set y_offset [microns [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridY] 0]]
    set x_centre [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y_centre [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set x_shift [expr {$x_offset + round(($x_centre - $x_offset) / $pitch) * $pitch - $x_centre}]
    set y_steps [expr {($y_centre - $y_offset) / $pitch}]
    set core [$block getCoreArea]
    if {[$pin yMin] > ([$core yMin] + [$core yMax]) / 2} {
        set y_shift [expr {(floor($y_steps) - $y_steps) * $pitch}]
    } else {
        set y_shift [expr {(ceil($y_steps) - $y_steps) * $pitch}]
    }
    place_macro -macro_name [$inst getName] \
        -location [list [expr {$x + $x_shift}] [expr {$y + $y_shift}]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Checks
# ============================================================================

proc check_macros {allowed_orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [macro_insts]
    if {![llength $macros]} { stop "no macros found" }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stop "macro $name lies outside the core"
        }
        if {[$inst getOrient] ni $allowed_orientations} {
            stop "macro $name is [$inst getOrient], not one of $allowed_orientations"
        }
    }
    foreach first $macros {
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set a [$first getBBox]
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                stop "macros [$first getName] and [$second getName] overlap"
            }
        }
    }
}

# Every supply pin on its net, and both nets joined throughout
proc check_supply {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                stop "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
            }
            if {[$net getSigType] ne $type} {
                stop "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not a $type net"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $::report_dir/grid_$net.rpt} message]} {
            stop "supply $net is not joined: $message"
        }
    }
}

# Each macro's M4 stripes joined to M5 on both nets
proc check_macro_grid {} {
    set block [ord::get_db_block]
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        foreach net_name {VDD VSS} {
            set joins 0
            foreach swire [[$block findNet $net_name] getSWires] {
                foreach shape [$swire getWires] {
                    if {![$shape isVia]} continue
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getBlockVia] }
                    if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M4"} continue
                    if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                        [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                        incr joins
                    }
                }
            }
            if {$joins == 0} { stop "macro [$inst getName] has no M4 to M5 via on $net_name" }
            puts "Grid: [$inst getName] $net_name joined by $joins M4 to M5 vias"
        }
    }
}

# ============================================================================
# Saving
# ============================================================================

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# The global routes as the router holds them, beside the database, which
# keeps only their guides. A later session reads them back to time the same
# wires as the stage did.
proc save_routes {name} {
    write_db $::build_dir/$name.odb
    write_global_route_segments $::build_dir/$name.segments
}

proc open_routes {name} {
    open_stage $::build_dir/$name.odb
    if {![file readable $::build_dir/$name.segments]} { stop "missing $::build_dir/$name.segments" }
    read_global_route_segments $::build_dir/$name.segments
}

proc report_timing_summary {name} {
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $::report_dir/${name}_setup.rpt
    report_checks -path_delay max -format end -group_path_count 50 > $::report_dir/${name}_endpoints.rpt
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
}
