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

# ============================================================================
# Repair round
# ============================================================================

# A round runs only where setup, hold or a limit fails on the routed
# wires, or where it is asked for (ECO_ROUND=1).
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set asked [expr {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND)}]
puts [format "ECO: setup %.1f ps, hold %.1f ps, %d limit violations" $setup $hold $limits]

if {$setup < 0 || $hold < 0 || $limits > 0 || $asked} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_last_gasp
    # Only ends that miss the margin are repaired, since padding every end
    # that meets it narrowly took over a thousand buffers for four ends.
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    cap_slvt $slvt_cap
    detailed_placement
    set fill_patterns [lsort -unique [lmap cell $filler_cells { regsub {_[A-Z]+$} $cell {_*} }]]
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
    save_stage 11_eco

    # Sign-off's parasitics no longer match the changed nets, so the round
    # is judged on the flow's extraction.
    set spef_dir ""
    read_parasitics
} else {
    puts "ECO: nothing to repair"
    save_stage 11_eco
}

report_clock_arrivals 11_eco
report_corner_slack 11_eco
report_cells 11_eco
