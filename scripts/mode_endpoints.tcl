# ----------------------------------------------------------------------------
# mode_endpoints.tcl    Timed endpoints of one mode at one corner
# ----------------------------------------------------------------------------

set mode     [expr {[info exists ::env(ENDPOINT_MODE)] ? $::env(ENDPOINT_MODE) : ""}]
set corner   [expr {[info exists ::env(ENDPOINT_CORNER)] ? $::env(ENDPOINT_CORNER) : ""}]
set database [expr {[info exists ::env(ENDPOINT_DB)] ? $::env(ENDPOINT_DB) : ""}]
set spef     [expr {[info exists ::env(ENDPOINT_SPEF)] ? $::env(ENDPOINT_SPEF) : ""}]
set list     [expr {[info exists ::env(ENDPOINT_LIST)] ? $::env(ENDPOINT_LIST) : ""}]
set sdc      [expr {[info exists ::env(ENDPOINT_SDC)] ? $::env(ENDPOINT_SDC) : "constraints/$mode.sdc"}]

proc fail {text} {
    puts "MODE ENDPOINTS FAIL: $::mode $::corner: $text"
    exit 1
}

# ============================================================================
# Inputs
# ============================================================================

if {$mode eq ""} { fail "ENDPOINT_MODE is not set" }
if {$list eq ""} { fail "ENDPOINT_LIST is not set" }
switch -- $corner {
    ss { set side max }
    ff { set side min }
    default { fail "ENDPOINT_CORNER must be ss or ff, not '$corner'" }
}

# A failed session must not leave an older list behind for the comparison.
file delete $list

foreach {name file} [list database $database parasitics $spef constraints $sdc setup build/tech/setup.tcl] {
    if {$file eq "" || ![file readable $file]} { fail "missing $name '$file'" }
}
if {![info exists ::env(CORE_PERIOD_PS)]} { fail "CORE_PERIOD_PS is not set" }

source build/tech/setup.tcl
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
define_corners $corner
foreach lib [tech_list lib_$corner.list] { read_liberty -corner $corner $lib }

# The parasitics go in before the constraints, as in the sign-off session,
# so that the port budgets take their reference register on the extracted
# clock tree.
if {[catch {read_spef -corner $corner $spef} message]} { fail "cannot read $spef: $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }

# ============================================================================
# Endpoints
# ============================================================================

# One path for each endpoint in each path group, so that a pin under both a
# clock and a set_max_delay keeps its worst slack over the two.
set kinds {
    max {setup setup recovery recovery {output setup} output_setup {clock gating setup} gating_setup}
    min {hold hold removal removal {output hold} output_hold {clock gating hold} gating_hold}
}
set worst {}
foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000000 \
                 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set role [$end check_role]
    if {![dict exists [dict get $kinds $side] $role]} {
        fail "check '$role' at $pin on the $side side"
    }
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    set key [list [dict get $kinds $side $role] $pin]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
    }
}
if {![dict size $worst]} { fail "no timed endpoint under $sdc" }

# ============================================================================
# List
# ============================================================================

set channel [open $list.part w]
puts $channel [format "%-12s %s" mode $mode]
puts $channel [format "%-12s %s" corner $corner]
puts $channel [format "%-12s %s" database $database]
puts $channel [format "%-12s %s" parasitics $spef]
puts $channel [format "%-12s %s" constraints $sdc]
puts $channel [format "%-12s %s" period_ps $::env(CORE_PERIOD_PS)]
set counts {}
foreach key [lsort -index 1 [dict keys $worst]] {
    lassign $key kind pin
    dict incr counts $kind
    puts $channel [format "%-12s %10.2f  %s" $kind [dict get $worst $key] $pin]
}
puts $channel [format "%-12s %d" count [dict size $worst]]
close $channel
file rename -force $list.part $list

set pins [llength [lsort -unique [lmap key [dict keys $worst] { lindex $key 1 }]]]
puts [format "MODE ENDPOINTS %s %s: %d checks at %d pins (%s) in %s" $mode $corner [dict size $worst] $pins \
    [join [lmap {kind count} $counts { string cat "$kind $count" }] ", "] $list]
