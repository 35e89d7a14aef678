# ----------------------------------------------------------------------------
# clock_tree_report.tcl    Clock skew and clock-pin slew, one corner and mode
# ----------------------------------------------------------------------------

# Skew limit of core_clk at the slow corner in the functional mode, in ps.
# The timing budget of every stage assumes 30 ps of skew beside the 5% OCV
# and the 30 ps uncertainty, and the macros' clock pins start and end the
# bank and attribute paths, so they are held to it with the registers.
set skew_limit      30.0
set limited_clock   core_clk
set limited_corner  ss
set limited_mode    func

set database [expr {[info exists ::env(CLOCK_TREE_DB)] ? $::env(CLOCK_TREE_DB) : "build/flow/final.odb"}]
set spef     [expr {[info exists ::env(CLOCK_TREE_SPEF)] ? $::env(CLOCK_TREE_SPEF) : ""}]
set corner   [expr {[info exists ::env(CLOCK_TREE_CORNER)] ? $::env(CLOCK_TREE_CORNER) : "ss"}]
set mode     [expr {[info exists ::env(CLOCK_TREE_MODE)] ? $::env(CLOCK_TREE_MODE) : "func"}]
set report   [expr {[info exists ::env(CLOCK_TREE_REPORT)] ? $::env(CLOCK_TREE_REPORT) : "build/signoff_checks/clock_tree/${corner}_${mode}.rpt"}]
set case     [expr {[info exists ::env(CLOCK_TREE_CASE)] ? $::env(CLOCK_TREE_CASE) : ""}]
set ::clock_tree_corner $corner

proc fail {text} {
    puts "CLOCK TREE FAIL: $::corner $::mode: $text"
    exit 1
}

# ============================================================================
# Design, corner, mode and parasitics
# ============================================================================

# One corner per session, because the slew of a pin is the worst over every
# corner that the session holds.
set constraints constraints/$mode.sdc
foreach file [list build/tech/setup.tcl $constraints $database $spef] {
    if {$file eq "" || ![file readable $file]} { fail "missing input '$file'" }
}
if {[file mtime $spef] < [file mtime $database]} { fail "$spef is older than $database" }
source build/tech/setup.tcl
set libraries [file join $::tech_dir lib_$corner.list]
if {![file readable $libraries]} { fail "no Liberty list for corner $corner ($libraries)" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
define_corners $corner
foreach lib [tech_list lib_$corner.list] {
    if {[catch {read_liberty -corner $corner $lib} message]} { fail "cannot read $lib: $message" }
}

set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} { fail "cannot read $constraints: $message" }

set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { incr wired }
}
if {$wired == 0} { fail "$database has no routed signal nets" }
if {[catch {read_spef -corner $corner $spef} message]} { fail "cannot read $spef: $message" }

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
puts "Clock tree: $database at $corner in $mode, $wired routed nets, parasitics from $spef\
      ($unannotated drivers without, none on a clock)"

if {$case ne ""} {
    if {![file readable $case]} { fail "missing $case" }
    puts "Clock tree: bad input $case"
    if {[catch {source $case} message]} { fail "$case: $message" }
}

# ============================================================================
# Clock-path transition limits
# ============================================================================

# The limits are taken from the constraints as the timer holds them, written
# back out, so that a limit set anywhere in the mode's files counts. A limit
# on rising or falling edges alone counts for both.
set loaded [file rootname $report].sdc
file mkdir [file dirname $report]
if {[catch {write_sdc $loaded} message]} { fail "cannot write the loaded constraints: $message" }
set channel [open $loaded r]
set clock_limits [dict create]
foreach line [split [read $channel] \n] {
    if {![regexp {^set_max_transition((?:\s+-\w+)*)\s+([-0-9.eE+]+)\s+\[get_clocks\s+(?:\{([^\}]*)\}|(\S+))\]\s*$} \
              $line -> options value braced bare]} continue
    if {"-data_path" in $options && "-clock_path" ni $options} continue
    foreach name [concat $braced $bare] {
        if {![dict exists $clock_limits $name] || $value < [dict get $clock_limits $name]} {
            dict set clock_limits $name $value
        }
    }
}
close $channel

# ============================================================================
# Clock-network pins
# ============================================================================

# Every pin and port that a clock reaches: the tree's buffers and inverters,
# clock gates, any other cell on the tree (muxes), and the clock pins of
# registers and macros.
proc pin_kind {pin} {
    set inst [get_property $pin instance]
    set master [get_property $inst ref_name]
    if {$master in $::macro_masters || [get_property $inst is_macro]} { return macro }
    if {[get_property $inst is_clock_gate]} { return gate }
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} { return buffer }
    if {[get_property $inst is_sequential]} { return register }
    return logic
}

set kinds {port buffer gate logic register macro}
foreach kind $kinds { set count($kind) 0 }
set network {}
set ports [get_ports *]
foreach object [concat $ports [get_pins -hierarchical *]] {
    set clocks [get_property $object clocks]
    if {![llength $clocks]} continue
    set name [get_full_name $object]
    set kind [expr {$object in $ports ? "port" : [pin_kind $object]}]
    set slew [get_property $object slew_max]
    if {![string is double -strict $slew]} { fail "no slew at clock-network pin $name" }
    set limit ""
    foreach clock [lmap one $clocks { get_name $one }] {
        if {![dict exists $clock_limits $clock]} {
            fail "$constraints sets no clock-path transition limit on $clock"
        }
        set value [dict get $clock_limits $clock]
        if {$limit eq "" || $value < $limit} { set limit $value }
    }
    incr count($kind)
    lappend network [list $name $kind $slew $limit [expr {$limit - $slew}]]
}
if {![llength $network]} { fail "no clock-network pins found" }

set network [lsort -real -index 4 $network]
set over {}
foreach item $network {
    if {[lindex $item 4] < 0} { lappend over $item }
}
lassign [lindex $network 0] worst_pin worst_kind worst_slew worst_limit

# The timer's own slew check must find the same clock-network pins over
# their limits.
with_output_to_variable checks {report_check_types -max_slew -violators -digits 3}
set named [dict create]
foreach item $network { dict set named [lindex $item 0] 1 }
set timer_over 0
foreach line [split $checks \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name] && [dict exists $named $name]} {
        incr timer_over
    }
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
            fail "no rising arrival of $clock at [get_full_name $pin]"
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

set channel [open $report w]
proc both {channel text} {
    puts $text
    puts $channel $text
}

both $channel [format "%-9s %-6s %-8s %6s %6s %8s %8s %8s %7s %9s %9s" \
    clock corner mode sinks macros min mean max skew macro_min macro_max]
set skews [dict create]
foreach clock {core_clk ring_clk} {
    if {[catch {sink_arrivals $clock $corner} arrivals]} { fail "arrivals of $clock: $arrivals" }
    if {![llength $arrivals]} { fail "$clock has no register or macro clock pins" }
    set figures [summary $arrivals]
    set skew [expr {[dict get $figures max] - [dict get $figures min]}]
    dict set skews $clock [list $skew [dict get $figures macros] [dict get $figures latest]]
    both $channel [format "%-9s %-6s %-8s %6d %6d %8.1f %8.1f %8.1f %7.1f %9s %9s" $clock $corner $mode \
        [dict get $figures sinks] [dict get $figures macros] [dict get $figures min] \
        [dict get $figures mean] [dict get $figures max] $skew \
        [dict get $figures macro_min] [dict get $figures macro_max]]
    puts $channel "    earliest [dict get $figures earliest]"
    puts $channel "    latest   [dict get $figures latest]"
}

set limit_text {}
dict for {clock value} $clock_limits { lappend limit_text [format "%s %.1f" $clock $value] }
set counts {}
set labels {port ports buffer buffers gate gates logic other register registers macro macros}
foreach kind $kinds { lappend counts "$count($kind) [dict get $labels $kind]" }
both $channel [format "Clock pins %s %s: %d (%s), clock-path limits %s ps, %d over" $corner $mode \
    [llength $network] [join $counts ", "] [join $limit_text ", "] [llength $over]]

puts $channel ""
puts $channel [format "%-8s %6s %7s  %s" kind pins "worst" pin]
foreach kind $kinds {
    set first [lsearch -index 1 -inline $network $kind]
    if {$first eq ""} {
        puts $channel [format "%-8s %6d %7s" $kind 0 -]
    } else {
        puts $channel [format "%-8s %6d %7.1f  %s" $kind $count($kind) [lindex $first 2] [lindex $first 0]]
    }
}
puts $channel ""
puts $channel "Pins over their clock-path limit, then the 20 nearest to it"
puts $channel [format "%7s %7s %-8s  %s" slew limit kind pin]
foreach item [lrange $network 0 [expr {[llength $over] + 19}]] {
    lassign $item name kind slew limit
    puts $channel [format "%7.1f %7.1f %-8s  %s" $slew $limit $kind $name]
}
close $channel

# ============================================================================
# Verdict
# ============================================================================

set misses {}

# Every macro of the layout must be among the sinks.
set placed_macros 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::macro_masters} { incr placed_macros }
}
lassign [dict get $skews $limited_clock] skew macros latest
if {$placed_macros == 0} { lappend misses "the layout has no macros of $::macro_masters" }
if {$macros != $placed_macros} { lappend misses "$limited_clock reaches $macros macro clock pins, not $placed_macros" }

set judged [expr {$corner eq $limited_corner && $mode eq $limited_mode}]
if {$judged && $skew > $skew_limit} {
    lappend misses [format "%s skew %.1f ps over the %.0f ps limit (latest sink %s)" \
        $limited_clock $skew $skew_limit $latest]
}
if {[llength $over]} {
    lappend misses [format "%d of %d clock-network pins over the %.1f ps limit, worst %.1f ps at %s" \
        [llength $over] [llength $network] $worst_limit $worst_slew $worst_pin]
}
if {$timer_over != [llength $over]} {
    lappend misses "the timer finds $timer_over clock-network pins over their slew limits, this check [llength $over]"
}

if {[llength $misses]} {
    foreach miss $misses { puts "CLOCK TREE FAIL: $corner $mode: $miss" }
    exit 1
}
set skew_text [format "%s skew %.1f ps%s, %d macros included" $limited_clock $skew \
    [expr {$judged ? [format ", limit %.0f ps" $skew_limit] : ""}] $macros]
puts [format "CLOCK TREE PASS: %s %s: %d clock-network pins, worst slew %.1f ps at %s, limit %.1f ps; %s" \
    $corner $mode [llength $network] $worst_slew $worst_pin $worst_limit $skew_text]
