# ----------------------------------------------------------------------------
# stage_slack.tcl    Worst setup slack into each pipeline stage
# ----------------------------------------------------------------------------

# Reads the final database with a set of SS parasitics (STAGE_SPEF, by
# default the sign-off run's) and the func constraints, and gives the worst
# setup slack at SS of the paths that end in each stage's registers or pins.

set database [expr {[info exists ::env(STAGE_DB)] ? $::env(STAGE_DB) : "build/flow/final.odb"}]
set spef     [expr {[info exists ::env(STAGE_SPEF)] ? $::env(STAGE_SPEF) : "build/signoff/segrel_lir/parasitics/SS.spef"}]

proc fail {text} {
    puts "STAGE SLACK FAIL: $text"
    exit 1
}

foreach file [list build/tech/setup.tcl constraints/func.sdc $database $spef] {
    if {![file readable $file]} { fail "missing $file" }
}
source build/tech/setup.tcl
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
if {[catch {tech_read_liberty} message]} { fail "cannot read the Liberty views: $message" }
set ::clock_tree_built 1
if {[catch {read_sdc constraints/func.sdc} message]} { fail "cannot read constraints/func.sdc: $message" }
if {[catch {read_spef -corner ss $spef} message]} { fail "cannot read $spef: $message" }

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

set header [format "%-7s %10s  %s" stage slack_ps "worst path"]
puts $header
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
