# ----------------------------------------------------------------------------
# 5_place_global.tcl    Timing-driven global placement
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage $build_dir/4_scan.odb
read_constraints constraints/flow.sdc
check_macros $macro_orientations

# ============================================================================
# Starting utilization
# ============================================================================

set areas [design_areas]
set channel [open $report_dir/5_gpl_utilization.rpt w]
foreach key {cells taps macros core} {
    puts $channel [format "%-18s %.1f" ${key}_area_um2 [dict get $areas $key]]
}
puts $channel [format "%-18s %.4f" utilization [dict get $areas utilization]]
close $channel
puts [format "Placement: starting utilization %.1f%% (cells %.1f, taps %.1f, macros %.1f over %.1f um2)" \
    [expr {100 * [dict get $areas utilization]}] [dict get $areas cells] [dict get $areas taps] \
    [dict get $areas macros] [dict get $areas core]]

# ============================================================================
# Global placement
# ============================================================================

# The probe-region trial of run 006 (make trial-regions) holds each bank
# probe's logic in its bank's channel. The signed-off flow does not use it.
set probe_regions [expr {([info exists ::env(PROBE_REGIONS)] && $::env(PROBE_REGIONS)) ||
                          ([info exists ::probe_regions_in_flow] && $::probe_regions_in_flow)}]
if {$probe_regions} {
    source flow/probe_regions.tcl
}

# The placer aims at the stage margin on top of the clock uncertainty.
set_clock_uncertainty -setup [expr {$setup_uncertainty + $place_setup_margin}] [get_clocks $flow_clocks]

global_placement -timing_driven -density $place_density -random_seed $place_seed

# The regions guide global placement only. Repair and clock buffers join no
# group, and the legalizer would push them out of a region by up to 150 um.
if {$probe_regions} {
    report_region_share
    dict for {channel region} $regions { odb::dbRegion_destroy $region }
}

report_timing_summary 5_gpl
save_stage 5_gpl
