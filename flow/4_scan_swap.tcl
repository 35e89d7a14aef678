# ----------------------------------------------------------------------------
# 4_scan_swap.tcl    Swap plain flops for scan flops
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/scan_procs.tcl
open_stage $build_dir/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_port [$block findBTerm $scan_enable_port]
if {$scan_en_port eq "NULL"} {
    stop "the block has no $scan_enable_port port"
}
set scan_en_net [$scan_en_port getNet]

# ============================================================================
# Sequential cells by master
# ============================================================================

set swap_list {}
set kept      [dict create]
set errors    {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        continue
    }
    set name [$inst getName]
    set component [scan_keep_component $name]
    if {$component ne ""} {
        dict lappend kept $component [list [string map {\\ ""} $name] $master]
        continue
    }
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set twin SDFHx${drive}_ASAP7_75t_$vt
        if {[$db findMaster $twin] eq "NULL"} {
            lappend errors "$name: $master has no scan twin $twin in the libraries"
        } elseif {[catch {scan_clock_domain $inst} domain]} {
            lappend errors $domain
        } else {
            lappend swap_list [list $inst $twin $domain]
        }
    } elseif {[string match DFFASR* $master]} {
        lappend errors "$name: asynchronous set or reset ($master) outside a reset synchronizer"
    } else {
        lappend errors "$name: $master is no DFFHQN flop and has no scan twin"
    }
}

# Synchronizer flops stay plain, and every pattern must still find some.
puts "Scan swap: synchronizer patterns $::scan_keep_patterns"
foreach pattern $::scan_keep_patterns {
    set found 0
    foreach component [dict keys $kept] {
        if {[string match $pattern $component]} {
            incr found
        }
    }
    if {$found == 0} {
        lappend errors "no flop lies under an instance matching $pattern"
    }
}

if {[llength $errors] > 0} {
    foreach line [lrange $errors 0 49] {
        puts "Scan swap: $line"
    }
    stop "[llength $errors] faults in the sequential cells"
}

# ============================================================================
# Shift input tie
# ============================================================================

# One tie cell holds every SI low until the stitch step. Its net is marked
# dont_touch so that repair does not buffer a net that stitching removes.
foreach vt {R L SL} {
    set tie_master [$db findMaster TIELOx1_ASAP7_75t_$vt]
    if {$tie_master ne "NULL"} {
        break
    }
}
if {$tie_master eq "NULL"} {
    stop "no TIELOx1 cell in the libraries"
}
set tie_inst [odb::dbInst_create $block $tie_master scan_si_tie]
set tie_net  [odb::dbNet_create $block scan_si_tie_low]
[$tie_inst findITerm L] connect $tie_net
scan_connect_supply $tie_inst

# ============================================================================
# Swap
# ============================================================================

# The scan flop takes the name, pins, supply and any placement of the flop.
set swapped [dict create]
foreach entry $swap_list {
    lassign $entry inst twin domain
    set name   [$inst getName]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect $tie_net
    if {$status ni {NONE UNPLACED}} {
        $scan_inst setOrient $orient
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus $status
    }
    dict incr swapped $domain
}
$tie_net setDoNotTouch 1

# ============================================================================
# Clock gate test enables
# ============================================================================

# Every clock gate must open in shift, so an SE pin that is not on scan_en
# (a gate added by synthesis) is moved there.
set gates       0
set gates_moved {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set se [$inst findITerm SE]
    lassign [scan_trace_port $se] port inversions
    if {$port ne $::scan_enable_port || $inversions % 2} {
        if {[$se getNet] ne "NULL"} {
            $se disconnect
        }
        $se connect $scan_en_net
        lappend gates_moved [$inst getName]
    }
}

# ============================================================================
# Report
# ============================================================================

set total 0
dict for {domain count} $swapped {
    puts [format "Scan swap: %-22s %6d flops swapped" $domain $count]
    incr total $count
}
puts [format "Scan swap: %-22s %6d flops swapped" total $total]
dict for {component cells} $kept {
    puts [format "Scan swap: %-22s %6d flops plain, synchronizer" $component [llength $cells]]
    foreach cell $cells {
        puts "             [lindex $cell 0] ([lindex $cell 1])"
    }
}
puts [format "Scan swap: %-22s %6d on %s" "clock gates" [expr {$gates - [llength $gates_moved]}] $scan_enable_port]
puts [format "Scan swap: %-22s %6d moved to %s" "clock gates" [llength $gates_moved] $scan_enable_port]
foreach name $gates_moved {
    puts "             $name"
}
if {$total == 0} {
    stop "no flop was swapped"
}

save_stage 4_scan
