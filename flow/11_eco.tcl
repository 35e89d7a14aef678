# ----------------------------------------------------------------------------
# 11_eco.tcl    Incremental repair on the routed database
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/closing_procs.tcl
open_stage $build_dir/10_route.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's own extraction is read where a run has left one for this
# layout (ECO_SPEF_DIR, its parasitics folder with SS.spef and FF.spef), and
# the flow's extraction is taken otherwise.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
proc read_parasitics {} {
    if {$::spef_dir ne ""} {
        foreach corner {ss ff} {
            set file [file join $::spef_dir [string toupper $corner].spef]
            if {![file readable $file]} { stop "no parasitics $file" }
            read_spef -corner $corner $file
        }
        puts "ECO: parasitics from $::spef_dir"
    } else {
        extract_routed $::build_dir/11_eco.spef
        puts "ECO: parasitics from the flow's extraction"
    }
}
read_parasitics
report_corner_slack 11_eco_before
report_clock_arrivals 11_eco_before 0

# ============================================================================
# Repair round
# ============================================================================

# A buffer that drives a net routed round an attribute stack misses the
# transition limit on the wire's resistance, and repair_design, which
# prices the net as a straight crossing, would only add a weak buffer at
# each end. Such a driver is made an x12 buffer (x8 inverter) of its own
# threshold voltage first. repair_design leaves clock nets alone, so a
# clock cell that drives a pin over the limit is made the next size
# stronger instead.
proc upsize_round_drivers {} {
    with_output_to_variable text {report_check_types -max_slew -violators}
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[get_full_name $cell] ni $drivers} { lappend drivers [get_full_name $cell] }
        }
    }
    foreach name $drivers {
        set master [get_property [get_cells $name] ref_name]
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $output]]]
        if {[$net getSigType] eq "CLOCK"} {
            set stronger [stronger_clock_cell $master]
            if {$stronger eq ""} continue
        } elseif {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> drive vt] && $drive < 12} {
            set stronger BUFx12f_ASAP7_75t_$vt
        } elseif {[regexp {^INVx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master -> drive vt] && $drive < 8} {
            set stronger INVx8_ASAP7_75t_$vt
        } else {
            continue
        }
        replace_cell [get_cells $name] [lindex [get_lib_cells */$stronger] 0]
        puts "ECO: $name $master made $stronger"
    }
}

# A round runs where setup or a limit fails on the routed wires, hold lies
# under the routed floor, skew lies over the stage's stop, or where it is
# asked for (ECO_ROUND=1). The buffers of a round get new wires, and a wire
# that crosses an attribute stack can be routed round it, so rounds repeat
# while a limit still fails, up to five.
set asked [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND)}]
set fill_patterns [lsort -unique [lmap cell $filler_cells { regsub {_[A-Z]+$} $cell {_*} }]]
set round 0
while {1} {
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
    set skew $::clock_skew($skew_clock,$skew_corner)
    set skewed [expr {$skew > [dict get $skew_stops 11_eco]}]
    puts [format "ECO: setup %.1f ps, hold %.1f ps (floor %.1f), %d limit violations, skew %.1f ps (stop %.1f)" \
        $setup $hold $routed_hold_floor $limits $skew [dict get $skew_stops 11_eco]]
    if {$setup >= 0 && $hold >= $routed_hold_floor && $limits == 0 && !$skewed && !($asked && $round == 0)} break
    if {$round == 5} break
    incr round
    puts "ECO: repair round $round"

    remove_fillers
    global_route -start_incremental
    upsize_round_drivers
    if {$skewed} { puts "ECO: [mend_late_branch] clock cells made stronger" }
    repair_design {*}$repair_case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -skip_last_gasp {*}$repair_failing_paths
    # Only ends under the floor are padded, since padding every end that
    # meets it narrowly took over a thousand buffers for four ends.
    repair_timing -hold -hold_margin $routed_hold_floor {*}$repair_hold_floor
    repair_design {*}$repair_case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    cap_slvt $slvt_cap
    detailed_placement
    filler_placement $fill_patterns
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $report_dir/11_eco_drc.rpt \
        -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -or_seed $route_seed -verbose 1
    if {[check_antennas -report_file $report_dir/11_eco_antennas.rpt] > 0} {
        stop "the repair round left antenna violations"
    }
    if {[catch {check_placement -verbose} message]} { stop "placement is not legal: $message" }
    check_supply

    # Sign-off's parasitics no longer match the changed nets, so the round
    # is judged on the flow's extraction.
    set spef_dir ""
    read_parasitics
    report_clock_arrivals 11_eco_round$round 0
}
if {$round == 0} {
    puts "ECO: nothing to repair"
}
save_stage 11_eco

report_clock_arrivals 11_eco
check_skew 11_eco
report_corner_slack 11_eco
report_cells 11_eco
