# ----------------------------------------------------------------------------
# stage_slack.tcl    Worst setup slack into each pipeline stage
# ----------------------------------------------------------------------------

# SLACK_STAGE=final (the default) reads the final database with a set of SS
# parasitics (STAGE_SPEF, by default the sign-off run's). SLACK_STAGE=place
# or cts reads that stage's database with the wires estimated as the flow
# estimates them, and adds the stage's setup margin to the uncertainty, so
# that each slack is the one that the stage closed to. Clocks are ideal at
# placement and propagated after it. STAGE_PATHS=N also lists the N worst
# paths with their cell and wire delays.

source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set slack_stage [expr {[info exists ::env(SLACK_STAGE)] ? $::env(SLACK_STAGE) : "final"}]
set path_count [expr {[info exists ::env(STAGE_PATHS)] ? $::env(STAGE_PATHS) : 0}]

proc fail {text} {
    puts "STAGE SLACK FAIL: $text"
    exit 1
}

switch -- $slack_stage {
    final {
        set database [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "$flow_dir/final.odb"}]
        set spef [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : "build/signoff/segrel_lir/parasitics/SS.spef"}]
        set margin 0
    }
    place {
        set database $flow_dir/7_place.odb
        set spef ""
        set margin $place_setup_margin
    }
    cts {
        set database $flow_dir/8_cts.odb
        set spef ""
        set margin $cts_setup_margin
    }
    default { fail "SLACK_STAGE must be final, place or cts, not $slack_stage" }
}
if {![string is integer -strict $path_count] || $path_count < 0} { fail "STAGE_PATHS must be a count" }

foreach file [concat build/tech/setup.tcl constraints/func.sdc $database $spef] {
    if {![file readable $file]} { fail "missing $file" }
}
source build/tech/setup.tcl
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
if {[catch {tech_read_liberty} message]} { fail "cannot read the Liberty views: $message" }
set ::clock_tree_built [expr {$slack_stage ne "place"}]
if {[catch {read_sdc constraints/func.sdc} message]} { fail "cannot read constraints/func.sdc: $message" }

# ============================================================================
# Parasitics and margin
# ============================================================================

if {$spef ne ""} {
    if {[catch {read_spef -corner ss $spef} message]} { fail "cannot read $spef: $message" }
} else {
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -signal -resistance [lindex $signal_wire_rc 0] -capacitance [lindex $signal_wire_rc 1]
    lassign $clock_wire_fit resistance capacitance ratio
    set_wire_rc -clock -resistance [expr {$resistance * $ratio}] -capacitance [expr {$capacitance * $ratio}]
    proc estimate_tree {} { estimate_parasitics -placement }
    if {[info exists ::env(LAYOUT_OPTIONS)] && $::env(LAYOUT_OPTIONS) ne ""} { source $::env(LAYOUT_OPTIONS) }
    estimate_tree
}
set_clock_uncertainty -setup [expr {$setup_uncertainty + $margin}] [get_clocks $flow_clocks]
puts [format "stage slack: %s, %s, setup uncertainty %s ps, core period %s ps" $slack_stage \
    [expr {$spef ne "" ? $spef : "placement estimate"}] [expr {$setup_uncertainty + $margin}] \
    [get_property [get_clocks core_clk] period]]

# ============================================================================
# Stage ends
# ============================================================================

# The register at the end of each stage, as in the specification's
# pipeline table, with the macros' input pins in the stage that drives them
set stages {
    IN      {u_desc_in.in_*}
    KEY     {u_desc_in.key_* g_probe*.u_probe.key* u_overflow_table.key*}
    HASH    {g_probe*.u_probe.u_bank.u_macro g_probe*.u_probe.hash_* u_overflow_table.hash_*}
    READ    {g_probe*.u_probe.read_* u_overflow_table.read_*}
    CHECK   {g_probe*.u_probe.candidate_* u_overflow_table.candidate* u_overflow_table.check_*}
    GATHER  {u_merge.gather_*}
    MERGE   {u_merge.merge_*}
    FETCH   {u_attr_fetch.fetch_* u_attr_fetch.g_macro*.u_record.u_macro}
    ATTR    {u_attr_fetch.attr_*}
    ECC     {u_attr_fetch.ecc_*}
    OUT     {u_result_out.res_*}
}

puts [format "%-7s %10s  %s" stage slack_ps "worst path"]
foreach {stage patterns} $stages {
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} { fail "stage $stage: no cell matches $patterns" }
    set paths [find_timing_paths -path_delay max -to $cells -corner ss -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { fail "stage $stage: no timed path ends in $patterns" }
    set worst [lindex [lsort -real -index 0 [lmap path $paths {
        list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]
    }]] 0]
    lassign $worst slack start end
    puts [format "%-7s %10.1f  %s to %s" $stage $slack $start $end]
}

# ============================================================================
# Worst paths
# ============================================================================

# Each step of a path into an output pin is a cell delay, and each step into
# an input pin or an output port is a wire delay. The start is the launch
# clock's arrival, with any input delay, and the required time holds the
# capture clock, uncertainty and setup time.
if {$path_count > 0} {
    set paths [find_timing_paths -path_delay max -corner ss -sort_by_slack \
        -group_path_count $path_count -endpoint_path_count 1]
    set paths [lrange [lsort -real -command {apply {{a b} {
        expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
    }}} $paths] 0 [expr {$path_count - 1}]]
    if {[llength $paths] < $path_count} { fail "only [llength $paths] timed paths" }
    puts ""
    puts [format "%-4s %8s %8s %8s %8s %8s %8s %5s  %s" rank slack_ps start_ps cell_ps wire_ps \
        arrive_ps need_ps cells path]
    set rank 0
    foreach path $paths {
        set points [get_property $path points]
        set cell 0.0
        set wire 0.0
        set count 0
        set previous ""
        foreach point $points {
            set arrival [get_property $point arrival]
            if {$previous ne ""} {
                set pin [get_property $point pin]
                set step [expr {$arrival - $previous}]
                if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin direction] eq "output"} {
                    set cell [expr {$cell + $step}]
                    incr count
                } else {
                    set wire [expr {$wire + $step}]
                }
            } else {
                set start $arrival
            }
            set previous $arrival
        }
        set slack [get_property $path slack]
        puts [format "%-4d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %5d  %s to %s" [incr rank] \
            $slack $start $cell $wire $previous [expr {$previous + $slack}] $count \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
