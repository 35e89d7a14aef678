# ----------------------------------------------------------------------------
# clock_estimate.tcl    Placement estimate of the clock wires
# ----------------------------------------------------------------------------

# Clock wires, signal wires and every routing layer are given 1 kohm/um and
# 1 fF/um, and the vias no resistance, so that each clock net's estimated
# resistance in kohm reads as its estimated length in um. All are set alike
# because a clock net can be priced by any of them: a trunk net by the
# layers that it will be routed on, a leaf net by the signal wires.
source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$flow_dir/final.odb"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "build/signoff_checks/rc/clock_estimate.spef"}]
set net_list [expr {[info exists ::env(CLOCK_NETS)] ? $::env(CLOCK_NETS) : "[file rootname $spef].nets"}]

proc fail {text} {
    puts "CLOCK ESTIMATE FAIL: $text"
    exit 1
}

# A failed run must leave no estimate of an earlier one behind.
file delete $spef $net_list

foreach file [list build/tech/setup.tcl constraints/flow.sdc $database] {
    if {![file readable $file]} { fail "missing $file" }
}
source build/tech/setup.tcl
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
if {[catch {tech_read_liberty} message]} { fail "cannot read the Liberty views: $message" }
if {[catch tech_apply message]} { fail "cannot apply the technology set-up: $message" }

# The clocks propagate through the tree, as in the stages after it.
set ::clock_tree_built 1
if {[catch {read_sdc constraints/flow.sdc} message]} { fail "cannot read constraints/flow.sdc: $message" }

# ============================================================================
# Estimate
# ============================================================================

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set_layer_rc -layer $layer -resistance 1 -capacitance 1
}
foreach via {V1 V2 V3 V4 V5 V6 V7 V8} {
    set_layer_rc -via $via -resistance 0
}
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
file mkdir [file dirname $spef]
if {[catch {estimate_parasitics -placement -spef_file $spef} message]} { fail "estimate failed: $message" }

# With two corners the estimate is written once a corner, with the corner's
# name added. The values are the same in both, so the slow corner's is kept.
set corner_spef [file rootname $spef]_ss[file extension $spef]
if {![file exists $spef] && [file exists $corner_spef]} {
    file rename -force $corner_spef $spef
    file delete [file rootname $spef]_ff[file extension $spef]
}
if {![file readable $spef]} { fail "the estimate wrote no $spef" }

# ============================================================================
# Clock nets and their sinks
# ============================================================================

# A clock net is a leaf when it reaches a register's clock pin or a macro.
# The clock gates hold their state in a table, not a latch, so their clock
# pins count as tree cells.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $net_list w]
puts $channel [format "# %-38s %-6s %6s %6s %6s %10s" net class pins regs macros span_um]
set counts {trunk 0 leaf 0}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers 0
    set macros 0
    set pins 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        incr pins
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            incr macros
        } else {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] && [get_property $pin is_register_clock]} { incr registers }
        }
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        incr pins
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set class [expr {$registers + $macros ? "leaf" : "trunk"}]
    dict incr counts $class
    set span 0.0
    if {[llength $xs] > 1} {
        set xs [lsort -integer $xs]
        set ys [lsort -integer $ys]
        set span [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    }
    puts $channel [format "%-40s %-6s %6d %6d %6d %10.3f" [$net getName] $class $pins $registers $macros $span]
}
close $channel
if {[dict get $counts trunk] + [dict get $counts leaf] == 0} { fail "no clock nets in $database" }
puts [format "CLOCK ESTIMATE DONE: %s into %s, %d trunk and %d leaf nets listed in %s" $database $spef \
    [dict get $counts trunk] [dict get $counts leaf] $net_list]
