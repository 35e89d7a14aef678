# ----------------------------------------------------------------------------
# 6_scan_stitch.tcl    Stitch the scan chains by location
# ----------------------------------------------------------------------------

source flow/stage.tcl
source flow/scan_procs.tcl
open_stage $build_dir/5_gpl.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count [tcl::mathop::+ {*}[dict values $scan_chains]]
set last_chain [expr {$chain_count - 1}]

# ============================================================================
# Ports
# ============================================================================

proc scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        stop "the block has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        stop "port $name has no net"
    }
    return $net
}

set scan_en_net [scan_port_net $block $scan_enable_port]
for {set chain 0} {$chain <= $last_chain} {incr chain} {
    set head_net($chain) [scan_port_net $block "$scan_in_port\[$chain\]"]
    set tail_net($chain) [scan_port_net $block "$scan_out_port\[$chain\]"]
    if {[$head_net($chain) getITermCount] > 0} {
        stop "$scan_in_port\[$chain\] already drives cells"
    }
}

# ============================================================================
# Scan flops by clock domain
# ============================================================================

foreach clock_name [dict keys $scan_chains] {
    set flops($clock_name) {}
}
set errors {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    if {[scan_keep_component $name] ne ""} {
        lappend errors "$name: a synchronizer flop is a scan flop"
        continue
    }
    if {![$inst isPlaced]} {
        lappend errors "$name: not placed"
        continue
    }
    if {[catch {scan_clock_domain $inst} domain]} {
        lappend errors $domain
        continue
    }
    if {![info exists flops($domain)]} {
        lappend errors "$name: clocked by $domain, which has no chain"
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops($domain) [list $inst $x $y [string map {\\ ""} $name]]
}
if {[llength $errors] > 0} {
    foreach line [lrange $errors 0 49] {
        puts "Scan stitch: $line"
    }
    stop "[llength $errors] scan flops cannot be chained"
}

# ============================================================================
# Order by location
# ============================================================================

# Flops are taken west to east in columns, up one column and down the next.
set core_box    [$block getCoreArea]
set core_x      [$core_box xMin]
set core_top    [$core_box yMax]
set column_dbu  [expr {round($scan_column_width * $dbu)}]

proc scan_order {entries core_x core_top column_dbu} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y name
        set column [expr {($x - $core_x) / $column_dbu}]
        set rise   [expr {$column % 2 ? $core_top - $y : $y}]
        lappend keyed [list $column $rise $x $name $inst]
    }
    # lsort is stable, so the last key sorted is the first in order
    set keyed [lsort -dictionary -index 3 $keyed]
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    set order {}
    foreach item $keyed {
        lappend order [lindex $item 4]
    }
    return $order
}

# Each clock's flops are cut into its chains of equal length, in port order.
set chain 0
dict for {clock_name chains} $scan_chains {
    set order [scan_order $flops($clock_name) $core_x $core_top $column_dbu]
    set count [llength $order]
    for {set index 0} {$index < $chains} {incr index} {
        set first [expr {$index * $count / $chains}]
        set last  [expr {($index + 1) * $count / $chains - 1}]
        set members($chain) [lrange $order $first $last]
        set clock($chain)   $clock_name
        incr chain
    }
}

for {set chain 0} {$chain <= $last_chain} {incr chain} {
    if {[llength $members($chain)] == 0} {
        stop "chain $chain ($clock($chain)) is empty"
    }
    lappend lengths($clock($chain)) [llength $members($chain)]
}
foreach clock_name [dict keys $scan_chains] {
    set sorted [lsort -integer $lengths($clock_name)]
    if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
        stop "$clock_name chain lengths differ by more than one: $sorted"
    }
}

# ============================================================================
# Stitch
# ============================================================================

# Drivers of the old SI and scan_out nets are removed once nothing loads them.
proc scan_sweep {block inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB|INV)} $master]} {
        return 0
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
                return 0
            }
        } else {
            lappend inputs $net
        }
    }
    set dead {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend dead [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $dead {
        odb::dbNet_destroy $net
    }
    set removed 1
    foreach net $inputs {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            incr removed [scan_sweep $block [$driver getInst]]
        }
    }
    return $removed
}

set ::old_drivers [dict create]
proc scan_unhook {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        dict set ::old_drivers [[$driver getInst] getName] 1
    }
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
    $iterm disconnect
}

set se_moved 0
for {set chain 0} {$chain <= $last_chain} {incr chain} {
    set previous $head_net($chain)
    set index 0
    foreach inst $members($chain) {
        set si [$inst findITerm SI]
        scan_unhook $si
        $si connect $previous

        set se [$inst findITerm SE]
        lassign [scan_trace_port $se] port inversions
        if {$port ne $scan_enable_port || $inversions % 2} {
            scan_unhook $se
            $se connect $scan_en_net
            incr se_moved
        }

        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
            $qn connect $previous
        }
        incr index
    }

    # Tail gate, scan_out low while scan_en is low
    set driver [$tail_net($chain) getFirstOutput]
    if {$driver ne "NULL"} {
        scan_unhook $driver
    }
    if {[$tail_net($chain) getITermCount] > 0} {
        stop "$scan_out_port\[$chain\] also loads cells"
    }
    set tail [lindex $members($chain) end]
    regexp {_ASAP7_75t_(\w+)$} [[$tail getMaster] getName] -> vt
    set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_$vt] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect $tail_net($chain)
    scan_connect_supply $gate
    lassign [$tail getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set tail_name($chain) [string map {\\ ""} [$tail getName]]
}

set swept 0
foreach name [dict keys $::old_drivers] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        incr swept [scan_sweep $block $inst]
    }
}

# Clock gates must still open on scan_en
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lassign [scan_trace_port [$inst findITerm SE]] port inversions
        if {$port ne $scan_enable_port || $inversions % 2} {
            stop "[$inst getName]: SE is not on $scan_enable_port"
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set report [open $build_dir/scan_chains.txt w]
puts $report "# Scan chains of [$block getName], written by 6_scan_stitch.tcl from 5_gpl.odb"
puts $report "# Every flop inverts (QN only), so a chain inverts once per flop."
for {set chain 0} {$chain <= $last_chain} {incr chain} {
    set length [llength $members($chain)]
    set line [format "chain %d clock %s length %d head %s\[%d\] tail %s\[%d\]" \
        $chain $clock($chain) $length $scan_in_port $chain $scan_out_port $chain]
    puts $report $line
    foreach inst $members($chain) {
        puts $report "  [string map {\\ ""} [$inst getName]]"
    }
    puts [format "Scan stitch: chain %d %-8s %6d flops, last %s" $chain $clock($chain) $length $tail_name($chain)]
}
close $report
puts [format "Scan stitch: %6d SE pins moved to %s" $se_moved $scan_enable_port]
puts [format "Scan stitch: %6d tie and buffer cells removed" $swept]

save_stage 6_stitch
write_verilog $build_dir/6_stitch.v
