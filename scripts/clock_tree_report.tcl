# ----------------------------------------------------------------------------
# clock_tree_report.tcl    Clock skew and insertion delay, macros included
# ----------------------------------------------------------------------------

# Skew limit of core_clk at the slow corner, in ps. The timing budget of
# every stage assumes 30 ps of skew beside the 5% OCV and the 30 ps
# uncertainty, and the macros' clock pins start and end the bank and
# attribute paths, so they are held to it with the registers.
set skew_limit      30.0
set limited_clock   core_clk
set limited_corner  ss

set database [expr {[info exists ::env(CLOCK_TREE_DB)] ? $::env(CLOCK_TREE_DB) : "build/flow/final.odb"}]
set spef     [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : "build/flow/final.spef"}]
set report   [expr {[info exists ::env(CLOCK_TREE_REPORT)] ? $::env(CLOCK_TREE_REPORT) : "build/signoff_checks/clock_tree.rpt"}]
set case     [expr {[info exists ::env(CLOCK_TREE_CASE)] ? $::env(CLOCK_TREE_CASE) : ""}]

proc fail {text} {
    puts "CLOCK TREE FAIL: $text"
    exit 1
}

# ============================================================================
# Design, corners and parasitics
# ============================================================================

foreach file [list build/tech/setup.tcl constraints/func.sdc $database $spef] {
    if {![file readable $file]} { fail "missing $file" }
}
source build/tech/setup.tcl
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
if {[catch {tech_read_liberty} message]} { fail "cannot read the Liberty views: $message" }

set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} { fail "cannot read constraints/func.sdc: $message" }

set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr wired }
}
if {$wired == 0} { fail "$database has no routed signal nets" }
if {[catch {read_spef $spef} message]} { fail "cannot read $spef: $message" }

# Tie cells and open macro outputs have no wire, but every clock net must
# have its parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [get_property $pin clocks]]} { fail "clock driver $name has no parasitics in $spef" }
}
puts "Clock tree: $database, $wired routed nets, parasitics from $spef ($unannotated drivers without, none on a clock)"

if {$case ne ""} {
    if {![file readable $case]} { fail "missing $case" }
    puts "Clock tree: bad input $case"
    if {[catch {source $case} message]} { fail "$case: $message" }
}

# ============================================================================
# Arrivals
# ============================================================================

# Nominal arrival of the rising edge at each register and macro clock pin,
# the mean of the early and late derated arrivals. Clock gates are tree
# cells, not sinks.
proc sink_arrivals {clock corner} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_property $pin instance] ref_name]
        if {[string match ICG* $master]} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            fail "no rising arrival of $clock at [get_full_name $pin] at $corner"
        }
        set kind [expr {$master in $::macro_masters ? "macro" : "register"}]
        lappend arrivals [list [get_full_name $pin] $kind [expr {($early + $late) / 2.0}]]
    }
    return $arrivals
}

proc summary {arrivals} {
    set values {}
    set macros {}
    foreach item $arrivals {
        lassign $item name kind value
        lappend values $value
        if {$kind eq "macro"} { lappend macros $value }
    }
    set sorted [lsort -real -index 2 $arrivals]
    set figures [dict create sinks [llength $values] macros [llength $macros] \
        min [tcl::mathfunc::min {*}$values] max [tcl::mathfunc::max {*}$values] \
        mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        macro_min - macro_max - earliest [lindex $sorted 0 0] latest [lindex $sorted end 0]]
    if {[llength $macros]} {
        dict set figures macro_min [format %.1f [tcl::mathfunc::min {*}$macros]]
        dict set figures macro_max [format %.1f [tcl::mathfunc::max {*}$macros]]
    }
    return $figures
}

# ============================================================================
# Report
# ============================================================================

file mkdir [file dirname $report]
set channel [open $report w]
set header [format "%-9s %-6s %6s %6s %8s %8s %8s %7s %9s %9s" \
    clock corner sinks macros min mean max skew macro_min macro_max]
puts $header
puts $channel $header

set limited ""
foreach clock {core_clk ring_clk} {
    foreach corner {ss ff} {
        if {[catch {sink_arrivals $clock $corner} arrivals]} { fail "arrivals of $clock at $corner: $arrivals" }
        if {![llength $arrivals]} { fail "$clock has no register or macro clock pins" }
        set figures [summary $arrivals]
        set skew [expr {[dict get $figures max] - [dict get $figures min]}]
        set line [format "%-9s %-6s %6d %6d %8.1f %8.1f %8.1f %7.1f %9s %9s" $clock $corner \
            [dict get $figures sinks] [dict get $figures macros] [dict get $figures min] \
            [dict get $figures mean] [dict get $figures max] $skew \
            [dict get $figures macro_min] [dict get $figures macro_max]]
        puts $line
        puts $channel $line
        puts $channel "    earliest [dict get $figures earliest]"
        puts $channel "    latest   [dict get $figures latest]"
        if {$clock eq $limited_clock && $corner eq $limited_corner} {
            set limited [list $skew [dict get $figures macros] [dict get $figures latest]]
        }
    }
}
close $channel

# ============================================================================
# Verdict
# ============================================================================

# Every macro of the layout must be among the sinks.
set placed_macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macro_masters} { incr placed_macros }
}
lassign $limited skew macros latest
if {$placed_macros == 0} { fail "the layout has no macros of $::macro_masters" }
if {$macros != $placed_macros} { fail "$limited_clock reaches $macros macro clock pins, not $placed_macros" }
if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps at %s over the %.0f ps limit (latest sink %s)" \
        $limited_clock $skew $limited_corner $skew_limit $latest]
}
puts [format "CLOCK TREE PASS: %s skew %.1f ps at %s, limit %.0f ps, %d macros included" \
    $limited_clock $skew $limited_corner $skew_limit $macros]
