# ----------------------------------------------------------------------------
# eco_synth.tcl    New logic of an ECO mapped onto the spare mix
# ----------------------------------------------------------------------------
#
# gatesyn tools/eco_synth.tcl TOP OUT_NETLIST TECH_DIR FILE...

set top [lindex $argv 0]
set out [lindex $argv 1]
set tech_dir [lindex $argv 2]
set sources [lrange $argv 3 end]
if {$top eq "" || $out eq "" || $tech_dir eq "" || ![llength $sources]} {
    puts stderr "usage: gatesyn tools/eco_synth.tcl TOP OUT_NETLIST TECH_DIR FILE..."
    exit 2
}
source flow/settings.tcl

proc list_file {path} {
    set channel [open $path r]
    set items {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} continue
        lappend items $line
    }
    close $channel
    return $items
}

read_liberty {*}[list_file $tech_dir/lib_ss.list]

# Only the masters of the spare mix may be used, so that every gate of the
# new logic finds a spare of its own kind.
set mix {}
foreach {kind master count} $spare_mix { lappend mix $master }
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {$name ni $mix} { lappend barred $name }
}
set_dont_use $barred

read_rtl -top $top {*}$sources
synthesize -effort high -goal area
write_netlist -flat $out
report_cell_usage -flat
