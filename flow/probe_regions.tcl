# ----------------------------------------------------------------------------
# probe_regions.tcl    Probe-region trial for global placement
# ----------------------------------------------------------------------------

# Each bank probe's logic is held to the channel that its bank's pins face,
# so that the bank's read and write buses stay inside the channel and only
# the key copy and the candidate cross the strip. The channel runs from the
# pin edge to the next macro, less the halo, over the core's height.
#
# Beside a macro row the probe's region is a column of the band, centred on
# the gap that its bank's two ways face and probe_region_width um wide.
proc probe_channel {bank} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set box [$bank getBBox]
    set halo [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
    if {[info exists ::macro_row_edge]} {
        set dbu [$block getDbUnitsPerMicron]
        set pin_x [expr {[$bank getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
        set facing [expr {[$bank getOrient] in {MY R180} ? 1 : -1}]
        set gap_x $pin_x
        foreach other [macro_insts] {
            set other_box [$other getBBox]
            if {$facing > 0 && [$other_box xMin] >= $pin_x && ($gap_x == $pin_x || [$other_box xMin] < $gap_x)} {
                set gap_x [$other_box xMin]
            } elseif {$facing < 0 && [$other_box xMax] <= $pin_x && ($gap_x == $pin_x || [$other_box xMax] > $gap_x)} {
                set gap_x [$other_box xMax]
            }
        }
        set centre [expr {($pin_x + $gap_x) / 2}]
        set half [expr {round($::probe_region_width * $dbu / 2)}]
        lassign [spare_band] low high
        return [list [expr {max([$core xMin], $centre - $half)}] $low \
                     [expr {min([$core xMax], $centre + $half)}] $high]
    }
    if {[$bank getOrient] eq "MY"} {
        set lx [$box xMax]
        set ux [$core xMax]
        foreach other [macro_insts] {
            set x [[$other getBBox] xMin]
            if {$x >= $lx && $x < $ux} { set ux $x }
        }
    } else {
        set lx [$core xMin]
        set ux [$box xMin]
        foreach other [macro_insts] {
            set x [[$other getBBox] xMax]
            if {$x <= $ux && $x > $lx} { set lx $x }
        }
    }
    return [list [expr {$lx + $halo}] [$core yMin] [expr {$ux - $halo}] [$core yMax]]
}

set block [ord::get_db_block]
set regions {}
set channel_probes {}
set channel_area {}
foreach bank [macro_insts] {
    set name [string map {\\ ""} [$bank getName]]
    if {![regexp $::probe_pattern $name -> probe]} continue
    set channel [probe_channel $bank]
    if {![dict exists $regions $channel]} {
        set region [odb::dbRegion_create $block probe_channel_[dict size $regions]]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region {*}$channel
        dict set regions $channel $region
        dict set channel_area $channel 0.0
    }
    dict set channel_probes $probe $channel
}
if {[dict size $channel_probes] == 0} { stop "no bank probe matches $::probe_pattern" }

# The netlist is flat, so a register keeps its probe's name and a gate does
# not. A gate belongs to a probe when every register and macro pin that its
# output reaches through other gates belongs to that probe.
proc named_probe {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $::probe_pattern $name -> probe]} { return $probe }
    return -1
}

proc probe_of {inst} {
    if {[info exists ::probe_owner($inst)]} { return $::probe_owner($inst) }
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
        set ::probe_owner($inst) [named_probe $inst]
        return $::probe_owner($inst)
    }
    set ::probe_owner($inst) -2
    set owner ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} { set owner -1 }
        foreach load [$net getITerms] {
            if {$owner == -1} break
            if {![$load isInputSignal]} continue
            set found [probe_of [$load getInst]]
            if {$found == -2} continue
            if {$owner eq ""} { set owner $found } elseif {$owner != $found} { set owner -1 }
        }
    }
    if {$owner eq ""} { set owner -1 }
    set ::probe_owner($inst) $owner
    return $owner
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set probe [probe_of $inst]
    if {$probe < 0} continue
    set channel [dict get $channel_probes $probe]
    [dict get $regions $channel] addInst $inst
    dict set channel_area $channel [expr {[dict get $channel_area $channel] + [master_area [$inst getMaster]]}]
}
dict for {channel region} $regions {
    lassign $channel lx ly ux uy
    set area [expr {[microns [expr {$ux - $lx}]] * [microns [expr {$uy - $ly}]]}]
    set share [expr {[dict get $channel_area $channel] / $area}]
    set probes [dict keys [dict filter $channel_probes value $channel]]
    puts [format "Placement: probes %s in x %.1f to %.1f um, %.1f um2 of cells, %.0f%% of the channel" \
        [join $probes ", "] [microns $lx] [microns $ux] [dict get $channel_area $channel] [expr {100 * $share}]]
    if {$share > $place_density} { stop "probes $probes overfill their channel" }
}

# Share of each channel's group that global placement left inside it
proc report_region_share {} {
    dict for {channel region} $::regions {
        lassign $channel lx ly ux uy
        set inside 0
        set total 0
        foreach inst [$region getRegionInsts] {
            incr total
            lassign [$inst getLocation] x y
            if {$x >= $lx - 1000 && $x <= $ux + 1000} { incr inside }
        }
        puts [format "Placement: %d of %d grouped cells within 1 um of x %.1f to %.1f um" \
            $inside $total [microns $lx] [microns $ux]]
    }
}

