# ----------------------------------------------------------------------------
# views.tcl    Hand-off views of the finished block
# ----------------------------------------------------------------------------

# VIEW=timing with VIEW_CORNER=ss, tt or ff writes that corner's Liberty,
# VIEW=abstract the LEF, and VIEW=sdc with VIEW_MODE=func or shift that
# mode's constraints. Each runs in a session of its own, because a session
# with several corners loaded gives every timing view the slow corner's
# clock-to-output.

source build/tech/setup.tcl
source flow/settings.tcl

set build_dir build/flow
set views_dir build/views
file mkdir $views_dir

proc stop {text} {
    puts "STOP: $text"
    exit 1
}

if {![info exists ::env(VIEW)]} { stop "VIEW is not set" }
set view $::env(VIEW)

read_db $build_dir/final.odb

# ============================================================================
# Timing model
# ============================================================================

if {$view eq "timing"} {
    set corner [string tolower $::env(VIEW_CORNER)]
    if {$corner ni {ss tt ff}} { stop "VIEW_CORNER must be ss, tt or ff" }
    define_corners $corner
    foreach lib [tech_list lib_$corner.list] { read_liberty $lib }

    # The clock port's driving cell would be counted into every arc of the
    # model, so the constraints are read without set_driving_cell.
    set source [open constraints/func.sdc r]
    set text [read $source]
    close $source
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
    set sdc $views_dir/func_${corner}_model.sdc
    set channel [open $sdc w]
    puts $channel [join $kept \n]
    close $channel

    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $build_dir/final.spef
    write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
        $views_dir/${design_name}_$corner.lib
    exit 0
}

# ============================================================================
# Abstract
# ============================================================================

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
    exit 0
}

# ============================================================================
# Constraints
# ============================================================================

if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    if {$mode ni {func shift}} { stop "VIEW_MODE must be func or shift" }
    define_corners ss
    foreach lib [tech_list lib_ss.list] { read_liberty $lib }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    write_sdc -digits 3 $views_dir/${design_name}_$mode.sdc
    exit 0
}

stop "unknown VIEW $view"
