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
# the mean, at each corner. The sign-off clock check counts registers only,
# so the macros' pins are reported here beside them, and one that lies more
# than the skew limit from the registers' mean stops the flow, unless
# stop_far is 0.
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
            foreach pin $pins {
                with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
                if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
                set value [expr {($early + $late) / 2}]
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
            foreach value $macros {
                if {abs($value - $mean) > $::clock_max_skew} {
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
