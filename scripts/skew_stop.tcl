# ----------------------------------------------------------------------------
# skew_stop.tcl    The tree stage's skew stop on its saved database
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/closing_procs.tcl

set report_dir [file join $build_dir skew_stop]
file mkdir $report_dir
open_stage $build_dir/8_cts.odb
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
estimate_tree

# A case file may set other stops, to show the stop failing
if {[info exists ::env(SKEW_CASE)] && $::env(SKEW_CASE) ne ""} {
    if {![file readable $::env(SKEW_CASE)]} { stop "missing $::env(SKEW_CASE)" }
    puts "Skew: case $::env(SKEW_CASE)"
    source $::env(SKEW_CASE)
}
report_clock_arrivals skew_stop 0
check_skew 8_cts
puts "SKEW STOP PASS: 8_cts"
