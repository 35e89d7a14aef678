# ----------------------------------------------------------------------------
# rc_extract.tcl    OpenRCX extraction of the routed block
# ----------------------------------------------------------------------------

set def_file [expr {[info exists ::env(RC_DEF)] ? $::env(RC_DEF) : "build/flow/final.def"}]
set spef     [expr {[info exists ::env(RC_SPEF)] ? $::env(RC_SPEF) : "build/signoff_checks/rc/final.spef"}]

proc fail {text} {
    puts "RC EXTRACTION FAIL: $text"
    exit 1
}

foreach file [list build/tech/setup.tcl $def_file] {
    if {![file readable $file]} { fail "missing $file" }
}
source build/tech/setup.tcl
if {![file readable $rcx_rules]} { fail "missing extraction rules $rcx_rules" }

if {[catch {tech_read_lef} message]} { fail "cannot read the LEF files: $message" }
if {[catch {read_def $def_file} message]} { fail "cannot read $def_file: $message" }

# The kit's rules hold one model, so the one process corner takes index 0.
file mkdir [file dirname $spef]
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $rcx_rules} message]} { fail "extraction failed: $message" }
if {[catch {write_spef $spef} message]} { fail "cannot write $spef: $message" }
puts "RC EXTRACTION DONE: $def_file into $spef with $rcx_rules"
