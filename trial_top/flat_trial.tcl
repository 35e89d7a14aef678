# ----------------------------------------------------------------------------
# flat_trial.tcl    One hold session of the flat trial at FF
# ----------------------------------------------------------------------------

# TRIAL_SESSION is alone (the block with its own constraints), flat (the
# trial top with the block's netlist) or view (the trial top with the
# block's timing model). One corner and one mode a session, because with
# several corners loaded the fast corner takes slow delays.

proc fail {text} {
    puts "FLAT TRIAL SESSION FAIL: $text"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "$name is not set" }
    return $default
}

set session [setting TRIAL_SESSION]
set mode    [setting TRIAL_MODE]
set report  [setting TRIAL_REPORT]
set paths   [setting TRIAL_PATHS]
set module  [setting TRIAL_MODULE segrel_lir]
set_thread_count [setting TRIAL_THREADS 4]

if {$session ni {alone flat view}} { fail "unknown session $session" }
if {$mode ni {func shift capture}} { fail "unknown mode $mode" }

set inputs [dict create alone {TRIAL_NETLIST TRIAL_SPEF} flat {TRIAL_NETLIST TRIAL_SPEF TRIAL_TOP} view {TRIAL_VIEW TRIAL_TOP}]
foreach name [dict get $inputs $session] {
    set file [setting $name]
    if {![file readable $file]} { fail "$name: missing input $file" }
    set input($name) $file
}

# ============================================================================
# Design, corner and parasitics
# ============================================================================

set tech [setting TRIAL_TECH build/tech]
if {![file readable $tech/setup.tcl]} { fail "missing input $tech/setup.tcl" }
source $tech/setup.tcl
define_corners ff
foreach lib [tech_list lib_ff.list] { read_liberty -corner ff $lib }

switch $session {
    alone {
        read_verilog $input(TRIAL_NETLIST)
        link_design $module
    }
    flat {
        read_verilog $input(TRIAL_NETLIST)
        read_verilog $input(TRIAL_TOP)
        link_design trial_top
    }
    view {
        read_liberty -corner ff $input(TRIAL_VIEW)
        read_verilog $input(TRIAL_TOP)
        link_design trial_top
    }
}

# Parasitics before the constraints, so that the reference pins of the
# block's port budgets are chosen on the extracted clock tree
set prefix [expr {$session eq "alone" ? "" : "u_block/"}]
if {$session eq "alone"} {
    read_spef $input(TRIAL_SPEF)
} elseif {$session eq "flat"} {
    read_spef -path u_block $input(TRIAL_SPEF)
}

if {$session eq "alone"} {
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
} else {
    set ::trial_mode $mode
    set ::trial_flat [expr {$session eq "flat"}]
    read_sdc trial_top/trial_top.sdc
}

set out [open $report w]
proc say {text} {
    puts $::out $text
    puts $text
}
say "SESSION $session $mode"

if {$session ne "view"} {
    with_output_to_variable annotation {report_parasitic_annotation}
    set unannotated 0
    set partial 0
    regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
    regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
    say "ANNOTATION unannotated $unannotated partial $partial"
}

# ============================================================================
# Clock pins of the block
# ============================================================================

# The slew at the block's clock port (the driving cell alone, the top's
# branch buffer flat) and at the pins that the port's net feeds inside the
# block. The timing model has only its clock pin.
proc slews {pin} {
    format "%.2f %.2f" [get_property $pin slew_min] [get_property $pin slew_max]
}

foreach clock {core_clk ring_clk} {
    switch $session {
        alone {
            set source [get_ports $clock]
            set loads [get_pins -quiet -of_objects [get_nets $clock] -filter "direction == input"]
        }
        flat {
            set source [get_pins u_${clock}_block/Y]
            set loads [get_pins -quiet -of_objects [get_nets u_block/$clock] -filter "direction == input"]
        }
        view {
            set source [get_pins u_${clock}_block/Y]
            set loads [get_pins u_block/$clock]
        }
    }
    if {![llength $loads]} { fail "no load on the clock port net of $clock" }
    say "CLOCK_SLEW $clock source [get_full_name $source] [slews $source]"
    foreach load $loads {
        say "CLOCK_SLEW $clock load [get_full_name $load] [slews $load]"
    }
}

# Mean late arrival of the rising clock at the block's registers and at the
# top's own, from the top port, which shows how well the top balances them
proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival < -1e9 || $arrival > 1e9} continue
        set total [expr {$total + $arrival}]
        incr count
    }
    if {!$count} { return "none" }
    format "%.2f %d" [expr {$total / $count}] $count
}

proc named {pins pattern} {
    lmap pin $pins { if {![regexp $pattern [get_full_name $pin]]} continue; set pin }
}

proc clocked_by {pins clock} {
    lmap pin $pins { if {$clock ni [lmap one [get_property $pin clocks] { get_name $one }]} continue; set pin }
}

set clock_pins [all_registers -clock_pins]
set block_clock_pins [named $clock_pins "^$prefix"]
set top_clock_pins [named $clock_pins {^u_(launch|capture)_}]
if {$session ne "view"} {
    foreach clock {core_clk ring_clk} {
        set line "LATENCY $clock block [mean_arrival [clocked_by $block_clock_pins $clock]]"
        if {$session eq "flat"} {
            append line " top [mean_arrival [clocked_by $top_clock_pins $clock]]"
        }
        say $line
    }
}

# ============================================================================
# Internal hold
# ============================================================================

# Every path that starts at a register or macro clock pin of the block and
# ends inside it. A path to a port (alone) or to a top register (flat) is
# dropped.
if {$session ne "view"} {
    set starts $block_clock_pins
    foreach macro [get_cells -quiet ${prefix}* -filter "ref_name =~ fakeram*"] {
        set starts [concat $starts [get_pins -quiet [get_full_name $macro]/clk]]
    }
    set found [find_timing_paths -path_delay min -from $starts -group_path_count 2000 \
                   -endpoint_path_count 1 -sort_by_slack]
    set rank 0
    set worst {}
    foreach path $found {
        set end [get_full_name [get_property $path endpoint]]
        if {$session eq "alone" && [string first / $end] < 0} continue
        if {$session eq "flat" && ![string match u_block/* $end]} continue
        incr rank
        set slack [get_property $path slack]
        say [format "INTERNAL %d %.3f %s %s" $rank $slack \
                 [get_full_name [get_property $path startpoint]] [string range $end [string length $prefix] end]]
        if {[llength $worst] < 3} { lappend worst [get_property $path endpoint] }
    }
    if {!$rank} { fail "no internal hold path found" }
    say "INTERNAL_COUNT $rank"

    # Full clock paths of the three worst, with the pessimism removed at
    # their common point
    set detail [open $paths w]
    foreach end $worst {
        with_output_to_variable text {report_checks -path_delay min -to $end -format full_clock_expanded \
                                       -fields {slew cap} -digits 2}
        puts $detail $text
        set crpr 0.0
        regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> crpr
        say "INTERNAL_CRPR [string range [get_full_name $end] [string length $prefix] end] $crpr"
    }
    close $detail
}

# ============================================================================
# Boundary hold
# ============================================================================

# Worst hold slack through each data pin of the block, from a top register
# into the block and from the block into a top register. A pin that the
# mode holds has no path.
if {$session ne "alone"} {
    set detail [open $paths w]
    set skipped {core_clk ring_clk scan_en test_mode}
    foreach pin [get_pins u_block/*] {
        set name [string range [get_full_name $pin] [string length u_block/] end]
        if {[regsub {\[.*} $name ""] in $skipped} continue
        set direction [get_property $pin direction]
        set side [expr {$direction eq "input" ? "input" : "output"}]
        if {$session eq "view" && $side eq "input"} {
            set found [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
        } else {
            set found [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
        }
        if {![llength $found]} {
            say "BOUNDARY $side [get_full_name $pin] none"
            continue
        }
        set path [lindex $found 0]
        say [format "BOUNDARY %s %s %.3f %s %s" $side [get_full_name $pin] [get_property $path slack] \
                 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    foreach side {input output} {
        set from [expr {$side eq "input" ? [get_pins u_launch_*/CLK] : [get_pins u_capture_*/D]}]
        set option [expr {$side eq "input" ? "-from" : "-to"}]
        with_output_to_variable text {report_checks -path_delay min $option $from -format full_clock_expanded \
                                       -fields {slew cap} -digits 2}
        puts $detail $text
    }
    close $detail
}

say "END"
close $out
exit 0
