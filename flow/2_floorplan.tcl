# ----------------------------------------------------------------------------
# 2_floorplan.tcl    Outline, macros, pins and taps
# ----------------------------------------------------------------------------

source flow/stage.tcl

# ============================================================================
# Netlist
# ============================================================================

tech_read_lef
tech_read_liberty
read_verilog $build_dir/1_synth.v
link_design $design_name
tech_apply
apply_wire_rc
read_constraints constraints/flow.sdc

# ============================================================================
# Area to place
# ============================================================================

# Every DFFHQNx* becomes its SDFHx* twin after the floorplan, and the
# starting utilization counts the scan flops, so each flop is sized as its
# twin here.
set db [ord::get_db]
set scan_growth 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $name -> drive flavour]} {
        set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { stop "$name has no scan twin" }
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area [$inst getMaster]]}]
        incr flop_count
    }
}
set areas [design_areas]
set cell_area [expr {[dict get $areas cells] + $scan_growth}]
set macro_area [dict get $areas macros]
puts [format "Floorplan: cells %.1f um2 with %d flops at scan size (+%.1f), macros %.1f um2" \
    $cell_area $flop_count $scan_growth $macro_area]

# ============================================================================
# Outline
# ============================================================================

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc make_outline {width height} {
    set x $::core_margin_x
    set y $::core_margin_y
    initialize_floorplan -site $::site_name \
        -die_area [list 0 0 [expr {$width + 2 * $x}] [expr {$height + 2 * $y}]] \
        -core_area [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    source $::tracks_tcl
    apply_routing_layers
}

# ============================================================================
# Macros
# ============================================================================

proc instances_of {master} {
    set found {}
    foreach inst [macro_insts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

proc place_at {inst x y orientation} {
    set pitch 0.048
    set x [expr {round($x / $pitch) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Arrangement A: upright columns flush with the south edge, in mirrored
# pairs whose pin edges face the logic channels. R0 has its pins on the
# west edge and MY on the east edge.
proc place_arrangement_a {banks attributes} {
    set core [[ord::get_db_block] getCoreArea]
    set lx [microns [$core xMin]]
    set ly [microns [$core yMin]]
    set width [microns [$core dx]]
    set macro_width [microns [[[lindex $banks 0] getMaster] getWidth]]
    set attribute_height [microns [[[lindex $attributes 0] getMaster] getHeight]]

    set fixed [expr {8 * $macro_width + 2 * $::bank_gap + 2 * $::edge_strip}]
    set nominal [tcl::mathop::+ {*}[dict values $::channel_widths]]
    set scale [expr {($width - $fixed) / $nominal}]
    set channel [dict map {name value} $::channel_widths { expr {$value * $scale} }]

    set x [expr {$lx + $::edge_strip}]
    place_at [lindex $banks 0] $x $ly MY
    set x [expr {$x + $macro_width + [dict get $channel W1]}]
    place_at [lindex $banks 1] $x $ly R0
    set x [expr {$x + $macro_width + $::bank_gap}]
    place_at [lindex $banks 2] $x $ly MY
    set x [expr {$x + $macro_width + [dict get $channel W2]}]
    place_at [lindex $attributes 0] $x [expr {$ly + $attribute_height + $::attribute_gap}] MY
    place_at [lindex $attributes 1] $x $ly MY
    set centre_lx [expr {$x + $macro_width}]
    set x [expr {$centre_lx + [dict get $channel centre]}]
    set centre_ux $x
    place_at [lindex $attributes 2] $x [expr {$ly + $attribute_height + $::attribute_gap}] R0
    place_at [lindex $attributes 3] $x $ly R0
    set x [expr {$x + $macro_width + [dict get $channel E2]}]
    place_at [lindex $banks 3] $x $ly R0
    set x [expr {$x + $macro_width + $::bank_gap}]
    place_at [lindex $banks 4] $x $ly MY
    set x [expr {$x + $macro_width + [dict get $channel E1]}]
    place_at [lindex $banks 5] $x $ly R0
    return [list $centre_lx $centre_ux]
}

# Arrangement B: banks laid down in a south and a north row of three, pin
# edges facing the middle band, attribute macros upright in its centre in
# mirrored pairs. R90 turns the pin edge south and MYR90 turns it north.
proc place_arrangement_b {banks attributes} {
    set core [[ord::get_db_block] getCoreArea]
    set lx [microns [$core xMin]]
    set ly [microns [$core yMin]]
    set uy [microns [$core yMax]]
    set width [microns [$core dx]]
    set bank_length [microns [[[lindex $banks 0] getMaster] getHeight]]
    set bank_depth [microns [[[lindex $banks 0] getMaster] getWidth]]
    set macro_width [microns [[[lindex $attributes 0] getMaster] getWidth]]
    set attribute_height [microns [[[lindex $attributes 0] getMaster] getHeight]]

    set pitch [expr {$width / 3.0}]
    set north_y [expr {floor(($uy - $bank_depth) / 0.048) * 0.048}]
    foreach column {0 1 2} {
        set x [expr {$lx + ($column + 0.5) * $pitch - $bank_length / 2}]
        place_on_track [lindex $banks [expr {2 * $column}]] $x $ly MYR90
        place_on_track [lindex $banks [expr {2 * $column + 1}]] $x $north_y R90
    }

    set band_y [expr {$ly + $bank_depth + (($uy - $ly) - 2 * $bank_depth - $attribute_height) / 2}]
    set band_y [expr {round($band_y / 0.048) * 0.048}]
    set middle [expr {$lx + $width / 2}]
    set centre [dict get $::channel_widths centre]
    set pair [dict get $::channel_widths W2]
    set centre_lx [expr {$middle - $centre / 2}]
    set centre_ux [expr {$middle + $centre / 2}]
    place_at [lindex $attributes 1] [expr {$centre_lx - $macro_width}] $band_y R0
    place_at [lindex $attributes 0] [expr {$centre_lx - 2 * $macro_width - $pair}] $band_y MY
    place_at [lindex $attributes 2] $centre_ux $band_y MY
    place_at [lindex $attributes 3] [expr {$centre_ux + $macro_width + $pair}] $band_y R0
    return [list $centre_lx $centre_ux]
}

# Macro row of a derivative: every macro upright in one row flush with the
# core edge macro_row_edge, in pairs whose pin edges face a pin-access gap
# without rows. Non-pin edges stand back to back at the keep-out, and the
# centre spacing keeps the pins of that edge clear of the macros. Each pair
# is found by the patterns in macro_row_pairs, left macro first, matched
# against the instance names without their escapes. Returns the
# centre spacing and the band of rows beside the macro row, in um.
proc place_macro_row {} {
    set core [[ord::get_db_block] getCoreArea]
    set lx [microns [$core xMin]]
    set ly [microns [$core yMin]]
    set uy [microns [$core yMax]]
    set width [microns [$core dx]]

    set pairs {}
    set found 0
    foreach entry $::macro_row_pairs {
        if {$entry eq "centre"} { lappend pairs centre; continue }
        set pair {}
        foreach pattern $entry {
            set matches {}
            foreach inst [macro_insts] {
                if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} { lappend matches $inst }
            }
            if {[llength $matches] != 1} {
                stop "macro row: '$pattern' matches [llength $matches] macros, not one"
            }
            lappend pair [lindex $matches 0]
        }
        lappend pairs $pair
        incr found 2
    }
    if {$found != [llength [macro_insts]]} {
        stop "macro row: the pairs hold $found of [llength [macro_insts]] macros"
    }

    set macro_width [microns [[[lindex $pairs 0 0] getMaster] getWidth]]
    set macro_height [microns [[[lindex $pairs 0 0] getMaster] getHeight]]
    set pair_count [expr {[llength $pairs] - 1}]
    set gap [expr {($width - 2 * $pair_count * $macro_width - ($pair_count - 2) * $::bank_gap
                    - $::centre_spacing) / $pair_count}]
    puts [format "Macro row: %d pairs on the %s edge, gaps %.3f um, centre spacing %.3f um"         $pair_count $::macro_row_edge $gap $::centre_spacing]

    # R0 has its pins on the west edge and MY on the east edge. The north
    # row is mirrored in y, so that the address pins face the band there too.
    if {$::macro_row_edge eq "south"} {
        set y $ly
        set orientations {MY R0}
        set band [list [expr {$ly + $macro_height + $::macro_halo_y}] $uy]
    } else {
        set y [expr {floor(($uy - $macro_height) / 0.048) * 0.048}]
        set orientations {R180 MX}
        set band [list $ly [expr {$y - $::macro_halo_y}]]
    }
    set x $lx
    set previous ""
    foreach pair $pairs {
        if {$pair eq "centre"} {
            set centre_lx $x
            set x [expr {$x + $::centre_spacing}]
            set centre_ux $x
            set previous centre
            continue
        }
        if {$previous eq "pair"} { set x [expr {$x + $::bank_gap}] }
        foreach inst $pair orientation $orientations at [list $x [expr {$x + $macro_width + $gap}]] {
            place_at $inst [expr {floor($at / 0.048 + 1e-6) * 0.048}] $y $orientation
        }
        set x [expr {$x + 2 * $macro_width + $gap}]
        set previous pair
    }
    if {abs($x - ($lx + $width)) > 0.1} { stop [format "macro row ends at %.3f, not at the core edge" $x] }
    return [list $centre_lx $centre_ux {*}$band]
}

proc place_macros {} {
    if {[info exists ::macro_row_edge]} {
        set ::arrangement "row $::macro_row_edge"
        set ::allowed_orientations {R0 MY R180 MX}
        return [place_macro_row]
    }
    set banks [instances_of $::bank_master]
    set attributes [instances_of $::attribute_master]
    if {[llength $banks] != 6 || [llength $attributes] != 4} {
        stop "expected 6 bank and 4 attribute macros, found [llength $banks] and [llength $attributes]"
    }
    set core [[ord::get_db_block] getCoreArea]
    if {[microns [$core dy]] >= $::arrangement_min_height} {
        set ::arrangement A
        set ::allowed_orientations {R0 MY}
        return [place_arrangement_a $banks $attributes]
    }
    set ::arrangement B
    set ::allowed_orientations {R0 MY R90 MYR90}
    puts "Floorplan: arrangement B stands only once make trial-bank routes both laid-down banks clean"
    return [place_arrangement_b $banks $attributes]
}

proc insert_taps {} {
    tapcell -distance $::tap_distance -tapcell_master $::tap_cell -endcap_master $::tap_cell \
        -halo_width_x $::macro_halo -halo_width_y $::macro_halo_y -row_min_width 14
}

# ============================================================================
# Outline
# ============================================================================

make_outline $core_width $core_height
set core [[ord::get_db_block] getCoreArea]
set band [list [microns [$core yMin]] [microns [$core yMax]]]
lassign [place_macros] centre_lx centre_ux band_ly band_uy
if {[info exists band_ly] && $band_ly ne ""} { set band [list $band_ly $band_uy] }
check_macros $allowed_orientations
insert_taps

set areas [design_areas]
set start [expr {($cell_area + [dict get $areas taps] + $macro_area) / [dict get $areas core]}]
if {abs($start - $core_utilization) > $utilization_band} {
    stop [format "starting utilization %.1f%% on the fixed outline is outside %.0f%% +/- %.0f" \
        [expr {100 * $start}] [expr {100 * $core_utilization}] [expr {100 * $utilization_band}]]
}

# ============================================================================
# Pins
# ============================================================================

# One pin plan serves every grade and every ECO, so that the abutting blocks
# and the chip route to the same abstract whichever they take. Each edge
# lists its ports in order, a bus from bit 0: west to east on the north and
# south edges, south to north on the west and east edges. The slots stand
# at a fixed pitch, centred on the middle of the core edge, and "-" keeps a
# slot free, so that each ring and scan bit on the east edge faces its
# twin on the west. The clock enters at the centre of the north edge,
# above the root of the tree.
# The side pins are centred on the band of rows beside a macro row, and the
# pitch of each edge is a setting.
set pin_plan {
    north  M5  {desc_valid desc_handle desc_port desc_outer_vid core_rst_n core_clk
                desc_inner_vid desc_tag_present desc_ethertype}
    south  M5  {res_valid res_handle res_hit res_subif res_error res_attr}
    west   M4  {scan_in scan_en test_mode ring_rst_n ring_clk ring_in_valid ring_in_data}
    east   M4  {scan_out - - - - ring_out_valid ring_out_data}
}
set pin_depth 0.084
set pin_width 0.024

# Ports of one plan entry, a scalar or a bus in bit order
proc plan_ports {entry} {
    if {$entry eq "-"} { return {-} }
    set bits {}
    set pattern [format {^%s\[([0-9]+)\]$} $entry]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $entry} {
            lappend bits [list -1 $name]
        } elseif {[regexp $pattern $name -> bit]} {
            lappend bits [list $bit $name]
        }
    }
    if {![llength $bits]} { stop "pin plan: $entry matches no port" }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Track nearest to a coordinate, and the track step, in database units
proc nearest_track {layer direction coordinate} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $coordinate) < abs($best - $coordinate)} { set best $track }
    }
    return [list $best [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed {}
foreach {edge layer entries} $pin_plan {
    set pitch [dict get $pin_pitch $edge]
    set slots {}
    foreach entry $entries { lappend slots {*}[plan_ports $entry] }
    set along [expr {$edge in {north south} ? "x" : "y"}]
    set middle [expr {$along eq "x" ? ([$core xMin] + [$core xMax]) / 2 :
                      (round([lindex $band 0] * $dbu) + round([lindex $band 1] * $dbu)) / 2}]
    set pitch_dbu [expr {round($pitch * $dbu)}]
    lassign [nearest_track $layer $along [expr {$middle - ([llength $slots] - 1) * $pitch_dbu / 2}]] first step
    if {$pitch_dbu % $step} {
        stop "pin plan: the $edge pitch $pitch um leaves slots off the $layer tracks"
    }
    set centre [expr {$first + ([llength $slots] - 1) * $pitch_dbu / 2}]
    foreach port $slots {
        set at [expr {double($first) / $dbu}]
        set first [expr {$first + $pitch_dbu}]
        if {$port eq "-"} continue
        switch $edge {
            north { set location [list $at [expr {[microns [$die yMax]] - $pin_depth / 2}]] }
            south { set location [list $at [expr {[microns [$die yMin]] + $pin_depth / 2}]] }
            west  { set location [list [expr {[microns [$die xMin]] + $pin_depth / 2}] $at] }
            east  { set location [list [expr {[microns [$die xMax]] - $pin_depth / 2}] $at] }
        }
        set size [expr {$along eq "x" ? [list $pin_width $pin_depth] : [list $pin_depth $pin_width]}]
        if {[dict exists $placed $port]} { stop "pin plan: $port has two slots" }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        dict set placed $port $edge
    }
    puts [format "Pins: %-5s %3d slots on %s at %.3f um, %.3f to %.3f um" $edge [llength $slots] $layer \
        $pitch [expr {double($centre - ([llength $slots] - 1) * $pitch_dbu / 2) / $dbu}] \
        [expr {double($first - $pitch_dbu) / $dbu}]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} { stop "pin plan: port [$bterm getName] has no slot" }
}

# The descriptor and result pins stand in the centre channel between the
# attribute macro stacks, which the result and key logic faces. Beside a
# macro row only the pins of its edge are held there.
set channel_edges [expr {[info exists macro_row_edge] ? $macro_row_edge : {north south}}]
foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]] || [dict get $placed [$bterm getName]] ni $channel_edges} continue
    set box [$bterm getBBox]
    if {[microns [$box xMin]] < $centre_lx || [microns [$box xMax]] > $centre_ux} {
        stop "pin plan: [$bterm getName] lies outside the centre channel"
    }
}

# No pin faces a macro keep-out nearer than pin_clearance um to the core
# edge, so that every pin's layer can leave the edge into rows.
foreach bterm [$block getBTerms] {
    if {![dict exists $placed [$bterm getName]]} continue
    set edge [dict get $placed [$bterm getName]]
    set box [$bterm getBBox]
    foreach inst [macro_insts] {
        set macro [$inst getBBox]
        set halo_x [expr {round($macro_halo * $dbu)}]
        set halo_y [expr {round($macro_halo_y * $dbu)}]
        if {$edge in {north south}} {
            if {[$box xMax] <= [$macro xMin] - $halo_x || [$box xMin] >= [$macro xMax] + $halo_x} continue
            set depth [expr {$edge eq "south" ? [$macro yMin] - $halo_y - [$core yMin] :
                                                [$core yMax] - [$macro yMax] - $halo_y}]
        } else {
            if {[$box yMax] <= [$macro yMin] - $halo_y || [$box yMin] >= [$macro yMax] + $halo_y} continue
            set depth [expr {$edge eq "west" ? [$macro xMin] - $halo_x - [$core xMin] :
                                               [$core xMax] - [$macro xMax] - $halo_x}]
        }
        if {[microns $depth] < $pin_clearance} {
            stop [format "pin plan: %s faces %s at %.2f um from the core edge" \
                [$bterm getName] [$inst getName] [microns $depth]]
        }
    }
}

# ============================================================================
# Report and save
# ============================================================================

puts [format "Floorplan: core %.3f x %.3f um, arrangement %s, taps %.1f um2, starting utilization %.1f%%" \
    $core_width $core_height $arrangement [dict get $areas taps] [expr {100 * $start}]]

set channel [open $report_dir/2_floorplan.rpt w]
puts $channel [format "core_width_um      %.3f" $core_width]
puts $channel [format "core_height_um     %.3f" $core_height]
puts $channel [format "arrangement        %s" $arrangement]
puts $channel [format "cell_area_um2      %.1f" $cell_area]
puts $channel [format "scan_growth_um2    %.1f" $scan_growth]
puts $channel [format "tap_area_um2       %.1f" [dict get $areas taps]]
puts $channel [format "macro_area_um2     %.1f" $macro_area]
puts $channel [format "start_utilization  %.4f" $start]
close $channel

save_stage 2_floorplan
