# ----------------------------------------------------------------------------
# route_session.tcl    Saved global routes timed again in a fresh session
# ----------------------------------------------------------------------------

# Reads ROUTE_STAGE (9_grt by default) of FLOW_DIR with its saved route
# segments, times it as the stage did, and compares each corner's worst
# setup and hold slack and each clock's mean arrival with the stage's own
# reports. ROUTE_TOLERANCE is the difference allowed, in ps (0.5).
# ROUTE_GUIDES=1 leaves the segments out and times the guides alone.

source flow/stage.tcl
source flow/closing_procs.tcl
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "9_grt"}]
set tolerance [expr {[info exists ::env(ROUTE_TOLERANCE)] ? $::env(ROUTE_TOLERANCE) : 0.5}]
set guides_only [expr {[info exists ::env(ROUTE_GUIDES)] && $::env(ROUTE_GUIDES)}]
set stage_reports $report_dir
set report_dir $build_dir/route_session
file mkdir $report_dir

proc fail {text} {
    puts "ROUTE SESSION FAIL: $text"
    exit 1
}

proc read_report {file pattern fields} {
    if {![file readable $file]} { fail "missing $file" }
    set channel [open $file r]
    set values [dict create]
    foreach line [split [read $channel] \n] {
        if {[regexp $pattern $line -> key {*}$fields]} {
            foreach field $fields { dict set values $key.$field [set $field] }
        }
    }
    close $channel
    if {![dict size $values]} { fail "no line of $file matches its format" }
    return $values
}

set slack_pattern {^(\S+)\s+setup worst\s+(\S+) tns\s+\S+\s+hold worst\s+(\S+) tns}
set clock_pattern {^(\S+ \S+)\s+registers\s+\d+ mean\s+(\S+)}

# Fresh session
if {$guides_only} {
    open_stage $build_dir/$stage.odb
} else {
    open_routes $stage
}
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_parasitics -global_routing
report_clock_arrivals $stage 0
report_corner_slack $stage

# Comparison
set failures 0
foreach {name pattern fields} [list slack $slack_pattern {setup hold} clock $clock_pattern {mean}] {
    set expected [read_report $stage_reports/${stage}_$name.rpt $pattern $fields]
    set found [read_report $report_dir/${stage}_$name.rpt $pattern $fields]
    if {[lsort [dict keys $expected]] ne [lsort [dict keys $found]]} {
        fail "$name reports differ in their lines: [dict keys $expected] against [dict keys $found]"
    }
    dict for {key value} $expected {
        set again [dict get $found $key]
        if {![string is double -strict $value] || ![string is double -strict $again]} {
            fail "$key: unparsed value '$value' or '$again'"
        }
        set difference [expr {$again - $value}]
        set verdict [expr {abs($difference) <= $tolerance ? "same" : "DIFFERENT"}]
        if {$verdict ne "same"} { incr failures }
        puts [format "Session: %-22s stage %8.1f fresh %8.1f difference %6.1f ps %s" \
            $key $value $again $difference $verdict]
    }
}
if {$failures} { fail "$failures figures of $stage differ by over $tolerance ps in a fresh session" }
puts "ROUTE SESSION PASS: $stage reads the same in a fresh session, within $tolerance ps"
