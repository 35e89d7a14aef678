# ----------------------------------------------------------------------------
# 7_place_detail.tcl    Repair, legal placement and placed timing
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage $build_dir/6_stitch.odb
read_constraints constraints/flow.sdc

# ============================================================================
# Spare cells
# ============================================================================

# The clusters go in once the logic has its global places and its chains,
# ahead of repair and legalization, which leave them alone.
insert_spare_cells
estimate_parasitics -placement

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs

# Inputs held by case analysis get no buffer from buffer_ports. Each input
# that still drives more than one pin, or anything but a buffer, gets one.
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || $name in $::flow_clocks} continue
    set loads [[[ord::get_db_block] findNet $name] getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set base [string map {[ _ ] ""} $name]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $name -buffer_name ${base}_buffer -net_name ${base}_buffered
}

# ============================================================================
# Repair
# ============================================================================

repair_design {*}$repair_case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $place_setup_margin -skip_last_gasp
cap_slvt $slvt_cap

# ============================================================================
# Legal placement
# ============================================================================

detailed_placement
global_connect
if {[catch {check_placement -verbose} message]} { stop "placement is not legal: $message" }
check_macros $macro_orientations
check_supply

# ============================================================================
# Placed timing at the slow corner
# ============================================================================

estimate_parasitics -placement
set areas [design_areas]
puts [format "Placement: utilization %.1f%% after repair (cells %.1f um2)" \
    [expr {100 * [dict get $areas utilization]}] [dict get $areas cells]]
report_timing_summary 7_place
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > $report_dir/7_place_ss_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/7_place_drv.rpt

save_stage 7_place
