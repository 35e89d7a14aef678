# ----------------------------------------------------------------------------
# drv_report.tcl    Transition, load and fanout distribution of a layout
# ----------------------------------------------------------------------------

# Reads DRV_DB with the SS parasitics DRV_SPEF under the mode DRV_MODE
# (default func) at corner DRV_CORNER (default ss), and writes the count of
# pins in each transition band, data and clock apart, the largest net loads
# and fanouts, and the worst pins. It is a record, not a check.

set database [expr {[info exists ::env(DRV_DB)] ? $::env(DRV_DB) : ""}]
set spef     [expr {[info exists ::env(DRV_SPEF)] ? $::env(DRV_SPEF) : ""}]
set mode     [expr {[info exists ::env(DRV_MODE)] ? $::env(DRV_MODE) : "func"}]
set corner   [expr {[info exists ::env(DRV_CORNER)] ? $::env(DRV_CORNER) : "ss"}]

proc fail {text} {
    puts "DRV REPORT FAIL: $text"
    exit 1
}

foreach file [list build/tech/setup.tcl constraints/$mode.sdc $database $spef] {
    if {$file eq "" || ![file readable $file]} { fail "missing input '$file' (DRV_DB, DRV_SPEF)" }
}
if {![info exists ::env(CORE_PERIOD_PS)]} { fail "CORE_PERIOD_PS is not set" }
source build/tech/setup.tcl
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
define_corners $corner
foreach lib [tech_list lib_$corner.list] { read_liberty -corner $corner $lib }
set ::clock_tree_built 1
if {[catch {read_sdc constraints/$mode.sdc} message]} { fail "cannot read constraints/$mode.sdc: $message" }
if {[catch {read_spef -corner $corner $spef} message]} { fail "cannot read $spef: $message" }

# ============================================================================
# Transition bands
# ============================================================================

set bands {50 100 120 150 200 250 320}
foreach class {data clock} {
    foreach band [concat $bands over] { set count($class,$band) 0 }
    set worst($class) {}
}

# is_clock marks a register's clock pin alone, the tied ones of the spare
# flops too, so the clock network is taken from the clocks at each pin.
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    set class [expr {[llength [get_property $pin clocks]] ? "clock" : "data"}]
    set placed 0
    foreach band $bands {
        if {$slew <= $band} { incr count($class,$band); set placed 1; break }
    }
    if {!$placed} { incr count($class,over) }
    lappend worst($class) [list $slew [get_full_name $pin]]
}

puts [format "DRV: %s mode %s corner %s" $database $mode $corner]
set low 0
foreach band [concat $bands over] {
    set label [expr {$band eq "over" ? "> [lindex $bands end]" : "$low-$band"}]
    puts [format "DRV: transition %-9s ps  data %7d  clock %6d" $label $count(data,$band) $count(clock,$band)]
    if {$band ne "over"} { set low $band }
}
foreach class {data clock} {
    set total 0
    foreach limit {150 200 250} {
        set above 0
        foreach entry $worst($class) { if {[lindex $entry 0] > $limit} { incr above } }
        puts [format "DRV: %-5s pins over %3d ps: %d" $class $limit $above]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $worst($class)] 0 9] {
        puts [format "DRV: %-5s worst %6.1f ps  %s" $class {*}$entry]
    }
}

# ============================================================================
# Loads and fanouts
# ============================================================================

set loads {}
set fanouts {}
foreach net [get_nets *] {
    set capacitance [get_property $net capacitance]
    set sinks [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set clock 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[llength [get_property $pin clocks]]} { set clock 1; break }
    }
    lappend loads [list $capacitance [get_full_name $net] $sinks $clock]
    lappend fanouts [list $sinks [get_full_name $net] $capacitance $clock]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $loads] 0 9] {
    lassign $entry capacitance name sinks clock
    puts [format "DRV: load   %6.1f fF  fanout %3d  %s%s" $capacitance $sinks $name [expr {$clock ? " (clock)" : ""}]]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $fanouts] 0 9] {
    lassign $entry sinks name capacitance clock
    puts [format "DRV: fanout %4d  load %6.1f fF  %s%s" $sinks $capacitance $name [expr {$clock ? " (clock)" : ""}]]
}
foreach limit {40 60 80} {
    set above 0
    foreach entry $loads { if {[lindex $entry 0] > $limit && ![lindex $entry 3]} { incr above } }
    puts [format "DRV: data nets over %2d fF: %d" $limit $above]
}
foreach limit {16 24 32} {
    set above 0
    foreach entry $fanouts { if {[lindex $entry 0] > $limit && ![lindex $entry 3]} { incr above } }
    puts [format "DRV: data nets over fanout %2d: %d" $limit $above]
}
