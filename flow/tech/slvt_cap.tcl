# ----------------------------------------------------------------------------
# slvt_cap.tcl    Holds the SLVT share of cells under its cap
# ----------------------------------------------------------------------------

# Swaps SLVT cells with the most setup slack to their LVT twins, pin for pin,
# until at most share of the logic cells are SLVT. Taps, fillers and macros
# are not counted. Returns the share reached.
proc cap_slvt {share} {
    set twins {}
    foreach line [tech_list slvt_twins.txt] {
        dict set twins [lindex $line 0] [lindex $line 1]
    }

    set block [ord::get_db_block]
    set db [ord::get_db]
    set total 0
    set slvt {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
        incr total
        if {[dict exists $twins [$master getName]]} { lappend slvt $inst }
    }
    if {$total == 0} { return 0.0 }

    set excess [expr {[llength $slvt] - int(floor($share * $total))}]
    if {$excess > 0} {
        set ranked {}
        foreach inst $slvt {
            set slack 1e30
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
                set pin_slack [get_property $pin slack_max]
                if {$pin_slack ne "" && $pin_slack ne "INF" && $pin_slack < $slack} { set slack $pin_slack }
            }
            lappend ranked [list $slack $inst]
        }
        foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
            set inst [lindex $entry 1]
            set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
            $inst swapMaster $twin
        }
        puts "SLVT cap: $excess of [llength $slvt] SLVT cells swapped to LVT"
    }
    set count [expr {min([llength $slvt], int(floor($share * $total)))}]
    set reached [expr {double($count) / $total}]
    puts [format "SLVT cap: %d of %d cells SLVT (%.1f%%, cap %.0f%%)" $count $total \
        [expr {100.0 * $reached}] [expr {100.0 * $share}]]
    return $reached
}
