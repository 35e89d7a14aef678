# ----------------------------------------------------------------------------
# closing_procs.tcl    Clock, slack and area reports after placement
# ----------------------------------------------------------------------------

# ============================================================================
# Slack
# ============================================================================

proc picoseconds {seconds} { expr {1e12 * $seconds} }

# Setup and hold at each corner, in ps, into the log and a report
proc report_corner_slack {name} {
    set channel [open $::report_dir/${name}_slack.rpt w]
    foreach scene [sta::scenes] {
        set line [format "%-3s setup worst %8.1f tns %10.1f   hold worst %8.1f tns %10.1f" [$scene name] \
            [picoseconds [sta::worst_slack_scene $scene max]] \
            [picoseconds [sta::total_negative_slack_scene_cmd $scene max]] \
            [picoseconds [sta::worst_slack_scene $scene min]] \
            [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]]
        puts "Slack: $line"
        puts $channel $line
    }
    set line [format "slew %d capacitance %d fanout %d" [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    close $channel
    puts "Limits: $line"
    set channel [open $::report_dir/${name}_limits.rpt w]
    puts $channel $line
    close $channel
    report_checks -path_delay max -corner ss -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $::report_dir/${name}_setup.rpt
    report_checks -path_delay max -corner ss -format end -group_path_count 50 \
        > $::report_dir/${name}_endpoints.rpt
    report_checks -path_delay min -corner ff -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $::report_dir/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $::report_dir/${name}_drv.rpt
}

# ============================================================================
# Repair records
# ============================================================================

set changes_written {}

# Master and worst setup and hold slack of each cell, in ps, before a repair
# step
proc cell_state {} {
    set masters [dict create]
    foreach cell [get_cells *] {
        dict set masters [get_full_name $cell] [get_property $cell ref_name]
    }
    set setup [dict create]
    set hold [dict create]
    foreach pin [get_pins -hierarchical * -filter "direction==output"] {
        set name [get_full_name $pin]
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        foreach {slacks property} [list setup slack_max hold slack_min] {
            set value [get_property $pin $property]
            if {![string is double -strict $value]} continue
            if {![dict exists [set $slacks] $cell] || $value < [dict get [set $slacks] $cell]} {
                dict set $slacks $cell $value
            }
        }
    }
    return [dict create masters $masters setup $setup hold $hold]
}

# Cells that a repair step added, removed or changed, and how many of the
# changed ones met setup (or the hold floor) before it. One line per step
# goes into the log and the stage's changes report. Returns the new state.
proc report_changes {stage step before} {
    set after [cell_state]
    set old [dict get $before masters]
    set new [dict get $after masters]
    set counts [dict create added 0 removed 0 up 0 down 0 vt 0 other 0 met 0 hold_met 0]
    dict for {cell master} $new {
        if {![dict exists $old $cell]} {
            dict incr counts added
            continue
        }
        set previous [dict get $old $cell]
        if {$previous eq $master} continue
        set old_base [regsub {_ASAP7_75t_[A-Z]+$} $previous ""]
        set new_base [regsub {_ASAP7_75t_[A-Z]+$} $master ""]
        if {$old_base eq $new_base} {
            dict incr counts vt
        } else {
            set old_area [get_property [lindex [get_lib_cells */$previous] 0] area]
            set new_area [get_property [lindex [get_lib_cells */$master] 0] area]
            dict incr counts [expr {$new_area > $old_area ? "up" : ($new_area < $old_area ? "down" : "other")}]
        }
        set setup [dict get $before setup]
        if {[dict exists $setup $cell] && [dict get $setup $cell] >= 0} { dict incr counts met }
        set hold [dict get $before hold]
        if {[dict exists $hold $cell] && [dict get $hold $cell] >= $::hold_floor} {
            dict incr counts hold_met
        }
    }
    dict for {cell master} $old {
        if {![dict exists $new $cell]} { dict incr counts removed }
    }
    set changed [expr {[dict get $counts up] + [dict get $counts down] + [dict get $counts vt]
                       + [dict get $counts other]}]
    set line [format "%-8s %-8s added %5d removed %5d changed %5d (up %d, down %d, vt %d, other %d), met setup %d, met hold floor %d" \
        $stage $step [dict get $counts added] [dict get $counts removed] $changed \
        [dict get $counts up] [dict get $counts down] [dict get $counts vt] [dict get $counts other] \
        [dict get $counts met] [dict get $counts hold_met]]
    puts "Changes: $line"
    set access [expr {$stage in $::changes_written ? "a" : "w"}]
    lappend ::changes_written $stage
    set channel [open $::report_dir/${stage}_changes.rpt $access]
    puts $channel $line
    close $channel
    return $after
}

# Extraction of the routed wires, written as SPEF and read back, since the
# timer keeps its estimates until it reads the file
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_spef $spef
}

# Router markers in a report of detailed_route
proc router_markers {report} {
    set channel [open $report r]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Cell counts and utilization as sign-off counts them
proc report_cells {name} {
    set counts [dict create logic 0 taps 0 fill 0 macros 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
        } elseif {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
            dict incr counts fill
        } else {
            dict incr counts logic
        }
    }
    set areas [design_areas]
    set line [format "logic %d taps %d fill %d macros %d, cells %.1f um2, utilization %.1f%%" \
        [dict get $counts logic] [dict get $counts taps] [dict get $counts fill] [dict get $counts macros] \
        [dict get $areas cells] [expr {100 * [dict get $areas utilization]}]]
    puts "Cells: $line"
    set channel [open $::report_dir/${name}_cells.rpt w]
    puts $channel $line
    close $channel
}

# ============================================================================
# Clock network
# ============================================================================

# Latency at every clock pin of registers and macros, with the spread about
# the mean, at each corner. The macros' pins are reported beside the
# registers, and one that lies more than macro_clock_offset from the
# registers' mean stops the flow, unless stop_far is 0.
proc report_clock_arrivals {name {stop_far 1}} {
    set channel [open $::report_dir/${name}_clock.rpt w]
    set far {}
    foreach clock $::flow_clocks {
        set pins {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
            lappend pins $pin
        }
        foreach scene [sta::scenes] {
            set corner [$scene name]
            set registers {}
            set macros {}
            set arrivals {}
            set latest ""
            foreach pin $pins {
                with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
                if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
                set value [expr {($early + $late) / 2}]
                lappend arrivals [get_full_name $pin] $value
                if {$latest eq "" || $value > $latest_value} {
                    set latest $pin
                    set latest_value $value
                }
                if {[get_property [$pin instance] ref_name] in $::macro_masters} {
                    lappend macros $value
                } else {
                    lappend registers $value
                }
            }
            if {![llength $registers]} { stop "no register arrival of $clock at $corner" }
            set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
            set all [concat $registers $macros]
            set line [format "%-8s %-3s registers %5d mean %6.1f min %6.1f max %6.1f skew %5.1f" \
                $clock $corner [llength $registers] $mean [tcl::mathfunc::min {*}$registers] \
                [tcl::mathfunc::max {*}$registers] \
                [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]]
            if {[llength $macros]} {
                append line [format "   macros %2d min %6.1f max %6.1f   all skew %5.1f" [llength $macros] \
                    [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
                    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
            }
            puts "Clock: $line"
            puts $channel $line
            set ::clock_skew($clock,$corner) [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
            set ::latest_sink($clock,$corner) [get_full_name $latest]
            set ::sink_arrivals($clock,$corner) $arrivals
            foreach value $macros {
                if {abs($value - $mean) > $::macro_clock_offset} {
                    lappend far [format "%s at %s: a macro clock pin %.1f ps from the register mean" \
                        $clock $corner [expr {$value - $mean}]]
                }
            }
        }
    }
    close $channel
    report_clock_skew -digits 1 >> $::report_dir/${name}_clock.rpt
    report_clock_latency -digits 1 >> $::report_dir/${name}_clock.rpt
    if {[llength $far] && $stop_far} { stop [lindex $far 0] }
    foreach line $far { puts "Clock: $line" }
}

# ============================================================================
# Skew stops
# ============================================================================

# A stage stops when the skew of the limited clock with the macros lies
# above its stop, which is the limit less the growth that the later stages
# added on the trial layouts. The arrivals are those of the last
# report_clock_arrivals. The routed stage hands a miss to the routed-database
# repair instead (pass 0).
proc check_skew {stage {stop_over 1}} {
    if {![dict exists $::skew_stops $stage]} { stop "no skew stop for stage $stage" }
    set key $::skew_clock,$::skew_corner
    if {![info exists ::clock_skew($key)]} { stop "no arrivals of $::skew_clock at $::skew_corner for the skew stop" }
    set stop [dict get $::skew_stops $stage]
    set line [format "%s %s skew %.1f ps, stop %.1f ps at %s, latest sink %s" $::skew_clock $::skew_corner \
        $::clock_skew($key) $stop $stage $::latest_sink($key)]
    if {$::clock_skew($key) <= $stop} {
        puts "Skew: $line"
        return 0
    }
    if {$stop_over} { stop "skew over its stop: $line" }
    puts "Skew: over its stop, left to the routed-database repair: $line"
    return 1
}

# Clock cells from a sink up to its clock gate or the root buffer, nearest
# first
proc clock_branch {pin} {
    set cells {}
    set net [get_nets -of_objects [get_pins $pin]]
    while {[llength $cells] < 16} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} break
        set cell [get_cells -of_objects $driver]
        lappend cells $cell
        if {[get_property $cell is_clock_gate]} break
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
        set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    return $cells
}

# The next stronger cell of the same kind and threshold voltage, or nothing
proc stronger_clock_cell {master} {
    if {![regexp {^(BUF|INV|ICG)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> kind drive suffix vt]} { return "" }
    set best ""
    foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
        set name [get_name $cell]
        if {![regexp "^${kind}x(\[0-9\]+)(f?)_ASAP7_75t_$vt\$" $name -> other]} continue
        if {$other <= $drive} continue
        if {$best eq "" || $other < $best_drive} {
            set best $name
            set best_drive $other
        }
    }
    return $best
}

# Skew of the limited clock with the macros at its corner, with the latest
# sink and every sink's arrival kept as report_clock_arrivals keeps them
proc limited_skew {} {
    set clock $::skew_clock
    set corner $::skew_corner
    set arrivals {}
    set latest ""
    set earliest ""
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
        set value [expr {($early + $late) / 2}]
        lappend arrivals [get_full_name $pin] $value
        if {$latest eq "" || $value > $latest_value} {
            set latest [get_full_name $pin]
            set latest_value $value
        }
        if {$earliest eq "" || $value < $earliest_value} {
            set earliest $pin
            set earliest_value $value
        }
    }
    if {$latest eq ""} { stop "no arrivals of $clock at $corner" }
    set ::latest_sink($clock,$corner) $latest
    set ::sink_arrivals($clock,$corner) $arrivals
    set ::clock_skew($clock,$corner) [expr {$latest_value - $earliest_value}]
    return $::clock_skew($clock,$corner)
}

# The cells of the latest sink's branch, up to its gate and while every sink
# below the cell arrives after the mean, are each made stronger one size at a
# time for as long as the skew falls on the routed wires. A stronger cell
# also loads its driver more, so each change is timed before it is kept.
proc mend_late_branch {} {
    set key $::skew_clock,$::skew_corner
    set sink $::latest_sink($key)
    set earliest [dict create]
    set total 0.0
    set count 0
    foreach {pin value} $::sink_arrivals($key) {
        set total [expr {$total + $value}]
        incr count
        foreach cell [clock_branch $pin] {
            set name [get_full_name $cell]
            if {![dict exists $earliest $name] || $value < [dict get $earliest $name]} {
                dict set earliest $name $value
            }
        }
    }
    set mean [expr {$total / $count}]
    set skew $::clock_skew($key)
    set changed 0
    foreach cell [clock_branch $sink] {
        set name [get_full_name $cell]
        if {[dict get $earliest $name] <= $mean} break
        set master [get_property $cell ref_name]
        while {[set stronger [stronger_clock_cell $master]] ne ""} {
            replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
            set trial [limited_skew]
            if {$trial >= $skew - 0.05} {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                limited_skew
                break
            }
            puts [format "Skew: %s %s made %s, skew %.1f ps from %.1f ps" $name $master $stronger $trial $skew]
            set skew $trial
            set master $stronger
            incr changed
        }
        if {[get_property $cell is_clock_gate]} break
    }
    return $changed
}

# Trunks: clock nets that reach no macro and no CLK pin, which registers
# and clock gates have, so only tree buffers and gate outputs
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set trunk 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
                set trunk 0
                break
            }
        }
        if {$trunk} { lappend trunks $net }
    }
    return $trunks
}

# Estimated length in um of each trunk net, from the tree's estimate with
# clock wires at 1 fF/um. The wire values are set again afterwards.
proc trunk_estimates {} {
    set_wire_rc -clock -resistance 1 -capacitance 1
    estimate_tree
    set lengths [dict create]
    set scene [sta::cmd_scene]
    foreach net [clock_trunk_nets] {
        set sta_net [get_nets -quiet [$net getName]]
        if {![llength $sta_net]} continue
        dict set lengths [$net getName] [expr {1e15 * [$sta_net wire_capacitance $scene max]}]
    }
    apply_wire_rc
    return $lengths
}

# Global-route length in um of each net of a segments file
proc route_lengths {file} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set lengths [dict create]
    set channel [open $file r]
    set net ""
    while {[gets $channel line] >= 0} {
        set words [split [string trim $line]]
        if {[llength $words] == 1 && $words ni {( )}} {
            set net [string map {\\ ""} [lindex $words 0]]
            dict set lengths $net 0.0
        } elseif {[llength $words] == 6} {
            lassign $words x1 y1 layer1 x2 y2 layer2
            if {$layer1 eq $layer2} {
                dict set lengths $net [expr {[dict get $lengths $net] + double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
            }
        } elseif {$words ni {( )}} {
            close $channel
            stop "$file: unparsed line '$line'"
        }
    }
    close $channel
    return $lengths
}

# Trunk nets whose global route runs longer than the factor times their
# estimate, and by more than the excess in um, longest first
proc detoured_trunks {estimates routes factor excess} {
    set found {}
    dict for {name estimate} $estimates {
        if {![dict exists $routes $name]} { stop "trunk net $name has no global route" }
        set routed [dict get $routes $name]
        if {$routed > $factor * $estimate && $routed > $estimate + $excess} {
            lappend found [list $name $routed $estimate]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

# Whether the box of a net's pins overlaps a macro
proc spans_macro {net} {
    set box [$net getTermBBox]
    foreach inst [macro_insts] {
        set macro [$inst getBBox]
        if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] &&
            [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# Trunk nets on a spacing rule, and those without
proc report_clock_rules {} {
    set ruled 0
    set plain 0
    foreach net [clock_trunk_nets] {
        if {[$net getNonDefaultRule] eq "NULL"} { incr plain } else { incr ruled }
    }
    puts "Clock: $ruled trunk nets on a spacing rule, $plain without"
}

# Where a clock enters and where the first two levels of its tree stand
proc report_clock_root {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [$bterm getBBox]
    puts [format "Clock: %s enters at %.1f %.1f um" $port [microns [$box xMin]] [microns [$box yMin]]]
    set nets [list [$bterm getNet]]
    for {set level 1} {$level <= 2} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                lassign [$inst getLocation] x y
                puts [format "Clock: level %d %s at %.1f %.1f um" $level [$inst getName] [microns $x] [microns $y]]
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
                }
            }
        }
        set nets $next
    }
}

# Fanout and depth of the buffer tree behind a port
proc report_port_tree {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set level 0
    set nets [list $net]
    set widest 0
    set sinks 0
    while {[llength $nets] && $level < 32} {
        set next {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    set out [$iterm getInst]
                    foreach pin [$out getITerms] {
                        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend next [$pin getNet] }
                    }
                } else {
                    incr sinks
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $next
        incr level
    }
    puts "Tree: $port reaches $sinks pins over $level levels, widest fanout $widest"
}
