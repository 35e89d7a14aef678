# ----------------------------------------------------------------------------
# exception_endpoints.tcl    Endpoints under each timing exception
# ----------------------------------------------------------------------------

# EXCEPTION_MODE names the mode, whose constraints/<mode>.sdc is read on the
# final database. Each set_max_delay and set_false_path line of the file is
# listed with the endpoints of the paths that it covers, counted by their
# setup paths, and the register groups that those endpoints fall in.

set mode     $::env(EXCEPTION_MODE)
set database [expr {[info exists ::env(EXCEPTION_DB)] ? $::env(EXCEPTION_DB) : "build/flow/final.odb"}]
set sdc      constraints/$mode.sdc

proc fail {text} {
    puts "EXCEPTIONS FAIL: $text"
    exit 1
}

foreach file [list build/tech/setup.tcl $database $sdc] {
    if {![file readable $file]} { fail "missing $file" }
}
source build/tech/setup.tcl
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
if {[catch {tech_read_liberty} message]} { fail "cannot read the Liberty views: $message" }
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }

# ============================================================================
# Exceptions of the file
# ============================================================================

set channel [open $sdc r]
set text [read $channel]
close $channel
set statements {}
set statement ""
foreach line [split $text \n] {
    if {$statement ne ""} {
        append statement " " [string trim $line]
    } elseif {[regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line]} {
        set statement [string trim $line]
    } else {
        continue
    }
    if {[string index $statement end] eq "\\"} {
        set statement [string range $statement 0 end-1]
        continue
    }
    if {[info complete $statement]} {
        lappend statements $statement
        set statement ""
    }
}
if {![llength $statements]} { fail "$sdc has no exception" }

# ============================================================================
# Endpoints of each
# ============================================================================

proc group_of {pin} {
    set name [string map {\\ ""} [get_full_name $pin]]
    regsub {\[[0-9]+\]} $name {[*]} name
    regsub {\[[0-9]+\]} $name {[*]} name
    regsub {(\$_[A-Z0-9_]+_)?/[A-Z]+$} $name {} name
    return $name
}

set total 0
foreach statement $statements {
    set arguments {}
    foreach option {-from -to} {
        if {[regexp -- "$option\\s+(\\\[\[^\\\]\]*\\\]\\\]?|\\\$\\w+)" $statement -> value]} {
            lappend arguments $option [uplevel #0 [list subst $value]]
        }
    }
    if {![llength $arguments]} { fail "cannot read the scope of: $statement" }
    set ends {}
    foreach path [find_timing_paths -path_delay max {*}$arguments -group_path_count 100000 \
                      -endpoint_path_count 1 -unconstrained] {
        dict set ends [get_full_name [get_property $path endpoint]] [get_property $path endpoint]
    }
    if {![dict size $ends]} { fail "no path under: $statement" }
    set groups {}
    dict for {name pin} $ends { dict incr groups [group_of $pin] }
    incr total [dict size $ends]
    puts [format "EXCEPTION %s %5d endpoints: %s" $mode [dict size $ends] $statement]
    dict for {group count} $groups { puts [format "    %5d  %s" $count $group] }
}
puts [format "EXCEPTIONS %s: %d statements, %d endpoints in all" $mode [llength $statements] $total]
