# ----------------------------------------------------------------------------
# path_split.tcl    Clock, cell and wire parts of fixed setup paths
# ----------------------------------------------------------------------------

# Run from the top folder with the flow's FLOW_DIR, CORE_PERIOD_PS and
# DERIVATIVE. SPLIT_STAGE names the database in FLOW_DIR, SPLIT_PARASITICS
# is placement, global_routing or spef, and SPLIT_MARGIN=1 adds the tree
# stage's setup margin. SPLIT_PATHS is a list of label, startpoint and
# endpoint pins, one path a line, tab-separated. SPLIT_WORST=LABEL also
# times the stage's own worst setup path and enters it in the list under
# that label. One row a path goes to SPLIT_OUT, in ps.

source flow/stage.tcl
source flow/closing_procs.tcl

proc fail {text} {
    puts "PATH SPLIT FAIL: $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

set config     [setting SPLIT_CONFIG]
set stage      [setting SPLIT_STAGE]
set parasitics [setting SPLIT_PARASITICS]
set margin_on  [setting SPLIT_MARGIN 0]
set path_list  [setting SPLIT_PATHS]
set worst      [setting SPLIT_WORST none]
set table      [setting SPLIT_OUT]

if {$parasitics ni {placement global_routing spef}} {
    fail "SPLIT_PARASITICS must be placement, global_routing or spef, not $parasitics"
}
if {$margin_on ni {0 1}} { fail "SPLIT_MARGIN must be 0 or 1, not $margin_on" }

# ============================================================================
# Path list
# ============================================================================

set paths {}
if {[file exists $path_list]} {
    set channel [open $path_list r]
    set number 0
    foreach line [split [read $channel] \n] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 3 || "" in $fields} {
            fail "$path_list:$number: expected label, startpoint and endpoint, got \"$line\""
        }
        lassign $fields label start end
        if {$label ne $worst} { lappend paths $label $start $end }
    }
    close $channel
} elseif {$worst eq "none"} {
    fail "missing $path_list"
}
if {![llength $paths] && $worst eq "none"} { fail "$path_list lists no path" }

# ============================================================================
# Stage
# ============================================================================

set database $build_dir/$stage.odb
open_stage $database
set ::clock_tree_built 1
read_constraints constraints/flow.sdc

set uncertainty_ps $setup_uncertainty
if {$margin_on} {
    set uncertainty_ps [expr {$setup_uncertainty + $cts_setup_margin}]
    set_clock_uncertainty -setup $uncertainty_ps [get_clocks $flow_clocks]
}

set estimate $parasitics
switch -- $parasitics {
    placement {
        estimate_tree
    }
    global_routing {
        # Segments saved beside a database replace the routes it holds.
        # A file that cannot be read in is an error, not a fall-back.
        set segments $build_dir/$stage.segments
        if {[file exists $segments]} {
            if {[info commands read_global_route_segments] eq ""} {
                fail "$segments exists, and read_global_route_segments is not available"
            }
            if {[catch {read_global_route_segments $segments} message]} {
                fail "cannot read $segments: $message"
            }
            set estimate "global_routing, $stage.segments"
        }
        estimate_parasitics -global_routing
    }
    spef {
        set spef $build_dir/$stage.spef
        if {![file readable $spef]} { fail "missing $spef" }
        if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }
        set estimate "spef, $stage.spef"
    }
}
puts "Path split: $config $stage, $estimate, setup uncertainty $uncertainty_ps ps"

# ============================================================================
# Report parsing
# ============================================================================

proc path_report {args} {
    with_output_to_variable text {report_checks -path_delay max -corner ss \
        -format full_clock_expanded -fields {input_pins} -digits 3 {*}$args}
    return $text
}

# Reports hold one path after each "Startpoint:" line
proc split_reports {text} {
    set reports {}
    set current {}
    foreach line [split $text \n] {
        if {[string match "Startpoint: *" $line] && [llength $current]} {
            lappend reports $current
            set current {}
        }
        lappend current $line
    }
    if {[llength $current]} { lappend reports $current }
    return $reports
}

proc design_object {name} {
    set found [get_pins -quiet $name]
    if {![llength $found]} { set found [get_ports -quiet $name] }
    return $found
}

proc near {a b} { expr {abs($a - $b) < 0.05} }

# One path of report_checks into its parts, in ps. Every line of the report
# must be known, and the parts must add up to the arrival, required time
# and slack that the report states.
proc parse_path {lines} {
    set part launch
    set start_name ""
    set start_pin ""
    set end_pin ""
    set check ""
    set launch_edge ""
    set launch_last ""
    set capture_edge ""
    set capture_last ""
    set max_delay 0.0
    foreach key {input_delay output_delay cell wire crpr uncertainty setup} { set $key 0.0 }
    set cells {}
    set arrival ""
    set required ""
    set slack ""
    set number ""

    foreach line $lines {
        set trimmed [string trim $line]
        if {$trimmed eq "" || [regexp {^-+$} $trimmed] || [regexp {^Delay\s+Time\s+Description$} $trimmed]} continue
        if {[regexp {^Startpoint: (\S+)} $trimmed -> start_name]} continue
        if {[regexp {^(Endpoint:|Path Group:|Path Type: max|Corner: ss)} $trimmed]} continue
        if {[regexp {^\((rising|falling) edge-triggered|^\((input|output) port|^\(recovery check|^\((rising|falling) clock gating} $trimmed]} continue

        if {[regexp {^(-?[0-9.]+)\s+(data arrival time|data required time|slack \((MET|VIOLATED)\))$} $trimmed -> value what]} {
            switch -glob -- $what {
                "data arrival*" {
                    if {$part eq "data"} {
                        set arrival $value
                        set part capture
                    } elseif {$part ne "summary"} {
                        error "data arrival time before the startpoint: $trimmed"
                    }
                }
                "data required*" { set required $value ; set part summary }
                slack* { set slack $value }
            }
            continue
        }

        if {![regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*)$} $trimmed -> delay time description]} {
            error "unparsed line: $trimmed"
        }
        set pin ""
        regexp {^[\^v] (.*)$} $description -> description
        if {[regexp {^(\S+) \((.+)\)$} $description -> pin master]} {
            set description pin
        }

        switch -- $part {
            launch {
                if {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
                    set launch_edge $time
                    set launch_last $time
                } elseif {$description in {"clock source latency" "clock network delay (propagated)" "clock network delay (ideal)"}} {
                    set launch_last $time
                } elseif {$description eq "input external delay"} {
                    # An unclocked input delay has no edge, and its whole
                    # time counts as the input delay.
                    if {$launch_edge eq ""} {
                        set launch_edge 0.0
                        set launch_last 0.0
                        set input_delay $time
                    } else {
                        set input_delay $delay
                    }
                    set part data
                } elseif {$description eq "pin"} {
                    if {$pin eq $start_name || [string first "$start_name/" $pin] == 0} {
                        # Paths that ignore clock latency start with no edge
                        if {$launch_edge eq ""} { set launch_edge 0.0 }
                        set start_pin $pin
                        if {$master eq "in"} {
                            # A port start without an input delay
                            set launch_last [expr {$time - $delay}]
                            set cell [expr {$cell + $delay}]
                            lappend cells "$pin=port"
                        } else {
                            set launch_last $time
                        }
                        set part data
                    } else {
                        set launch_last $time
                    }
                } else {
                    error "unparsed launch line: $trimmed"
                }
            }
            data {
                if {$description ne "pin"} { error "unparsed data line: $trimmed" }
                if {$start_pin eq ""} {
                    if {$pin ne $start_name} { error "startpoint $start_name not found: $trimmed" }
                    set start_pin $pin
                }
                set end_pin $pin
                if {$master eq "in"} {
                    set cell [expr {$cell + $delay}]
                    lappend cells "$pin=port"
                } elseif {$master eq "out"} {
                    set wire [expr {$wire + $delay}]
                } else {
                    set object [get_pins -quiet $pin]
                    if {![llength $object]} { error "no pin $pin in the design" }
                    set direction [get_property $object direction]
                    if {$direction eq "output"} {
                        set cell [expr {$cell + $delay}]
                        lappend cells "[file dirname $pin]=$master"
                    } elseif {$direction eq "input"} {
                        set wire [expr {$wire + $delay}]
                    } else {
                        error "pin $pin is $direction"
                    }
                }
            }
            capture {
                if {$description eq "max_delay"} {
                    set max_delay $delay
                    set capture_edge $time
                    set capture_last $time
                } elseif {[regexp {^clock \S+ \((rise|fall) edge\)$} $description]} {
                    set capture_edge $time
                    set capture_last $time
                } elseif {$description in {"clock source latency" "clock network delay (propagated)" "clock network delay (ideal)" pin}} {
                    set capture_last $time
                } elseif {$description eq "clock uncertainty"} {
                    set uncertainty [expr {-$delay}]
                } elseif {$description eq "clock reconvergence pessimism"} {
                    set crpr $delay
                } elseif {[regexp {^library (setup|recovery) time$} $description -> check]} {
                    set setup [expr {-$delay}]
                } elseif {$description eq "output external delay"} {
                    set output_delay [expr {-$delay}]
                    set check setup
                } else {
                    error "unparsed capture line: $trimmed"
                }
            }
            default { error "unparsed line after the required time: $trimmed" }
        }
    }

    foreach {name value} [list startpoint $start_pin arrival $arrival required $required slack $slack \
                              "launch clock edge" $launch_edge "capture edge" $capture_edge check $check] {
        if {$value eq ""} { error "no $name in the report" }
    }
    set launch [expr {$launch_last - $launch_edge}]
    set capture [expr {$capture_last - $capture_edge}]
    # The report rounds each step, so the cell delay is taken as the data
    # path less its wires, and the steps only have to agree with it.
    set data [expr {$arrival - $launch_last - $input_delay}]
    if {![near $data [expr {$cell + $wire}]]} {
        error [format "steps add up to %.3f, data path is %.3f" [expr {$cell + $wire}] $data]
    }
    set cell [expr {$data - $wire}]
    set needed [expr {$capture_last + $crpr - $uncertainty - $setup - $output_delay}]
    if {![near $required $needed]} {
        error [format "parts add up to %.3f, required time is %.3f" $needed $required]
    }
    if {![near $slack [expr {$required - $arrival}]]} { error "slack $slack is not required less arrival" }
    return [dict create check $check startpoint $start_pin endpoint $end_pin slack $slack \
        period [expr {$capture_edge - $launch_edge}] launch $launch capture $capture crpr $crpr \
        uncertainty $uncertainty setup $setup input_delay $input_delay output_delay $output_delay \
        data $data cell $cell wire $wire cells $cells]
}

# ============================================================================
# Stage's worst setup path
# ============================================================================

# Recovery checks share the max paths, so the worst of each group is read
# and the lowest setup check among them kept.
if {$worst ne "none"} {
    set found {}
    foreach lines [split_reports [path_report -group_path_count 1]] {
        if {[catch {parse_path $lines} parts]} {
            puts [join $lines \n]
            fail "$stage worst paths: $parts"
        }
        if {[dict get $parts check] ne "setup"} continue
        if {![llength $found] || [dict get $parts slack] < [dict get $found slack]} { set found $parts }
    }
    if {![llength $found]} { fail "$stage: no setup path reported" }
    set paths [linsert $paths 0 $worst [dict get $found startpoint] [dict get $found endpoint]]
    set channel [open $path_list w]
    foreach {label start end} $paths { puts $channel [join [list $label $start $end] \t] }
    close $channel
    puts "Path split: $stage worst setup path [dict get $found startpoint] to [dict get $found endpoint] entered as $worst in $path_list"
}

# ============================================================================
# Rows
# ============================================================================

set columns {config stage parasitics path startpoint endpoint slack period launch_latency
             capture_latency crpr capture_credited uncertainty setup_time input_delay output_delay
             data_delay cell_delay wire_delay cells masters}
set rows [list [join $columns \t]]
foreach {label start end} $paths {
    foreach pin [list $start $end] {
        if {![llength [design_object $pin]]} { fail "$label: no pin or port $pin in $database" }
    }
    set reports [split_reports [path_report -from [design_object $start] -to [design_object $end]]]
    if {[llength $reports] != 1} { fail "$label: [llength $reports] paths reported from $start to $end" }
    if {[catch {parse_path [lindex $reports 0]} parts]} {
        puts [join [lindex $reports 0] \n]
        fail "$label from $start to $end: $parts"
    }
    if {[dict get $parts startpoint] ne $start || [dict get $parts endpoint] ne $end} {
        fail "$label: reported from [dict get $parts startpoint] to [dict get $parts endpoint], asked $start to $end"
    }
    if {[dict get $parts check] ne "setup"} { fail "$label: a [dict get $parts check] check, not setup" }
    set row [list $config $stage $estimate $label $start $end]
    foreach key {slack period launch capture crpr} { lappend row [format %.1f [dict get $parts $key]] }
    lappend row [format %.1f [expr {[dict get $parts capture] + [dict get $parts crpr]}]]
    foreach key {uncertainty setup input_delay output_delay data cell wire} {
        lappend row [format %.1f [dict get $parts $key]]
    }
    lappend row [llength [dict get $parts cells]] [join [dict get $parts cells] " "]
    lappend rows [join $row \t]
    puts [format "Path split: %-14s slack %7.1f  launch %6.1f  capture %6.1f  crpr %5.1f  data %6.1f  cell %6.1f  wire %5.1f  cells %d" \
        $label [dict get $parts slack] [dict get $parts launch] [dict get $parts capture] [dict get $parts crpr] \
        [dict get $parts data] [dict get $parts cell] [dict get $parts wire] [llength [dict get $parts cells]]]
}

file mkdir [file dirname $table]
set channel [open $table w]
puts $channel [join $rows \n]
close $channel
puts "Path split: [expr {[llength $rows] - 1}] rows in $table"
