# ----------------------------------------------------------------------------
# spare_cells.tcl    Spare cell clusters for later metal-only fixes
# ----------------------------------------------------------------------------

# Spare cells are named spare_cNN_KIND_K, their tie cell spare_cNN_tie and
# its net spare_cNN_tie_lo, so that every check can set them apart.
proc spare_pattern {} { return {^spare_c[0-9]+_} }

proc spare_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_c[0-9]+_dff_[0-9]+$} [$inst getName]]} { lappend flops [$inst getName] }
    }
    return $flops
}

# Free stretches of the core along its middle row, outside every macro and
# its keep-out, in database units
proc spare_channels {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    set halo [expr {round($::macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set blocked {}
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        if {[$box yMin] <= $middle && [$box yMax] >= $middle} {
            lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
    }
    set channels {}
    set x [$core xMin]
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span low high
        if {$low > $x} { lappend channels [list $x $low] }
        set x [expr {max($x, $high)}]
    }
    if {$x < [$core xMax]} { lappend channels [list $x [$core xMax]] }
    return $channels
}

# Band of rows beside a macro row, which holds every row, in database units
proc spare_band {} {
    set core [[ord::get_db_block] getCoreArea]
    set halo [expr {round($::macro_halo_y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set low [$core yMin]
    set high [$core yMax]
    foreach inst [macro_insts] {
        set box [$inst getBBox]
        if {$::macro_row_edge eq "south"} {
            set low [expr {max($low, [$box yMax] + $halo)}]
        } else {
            set high [expr {min($high, [$box yMin] - $halo)}]
        }
    }
    return [list $low $high]
}

# Cluster centres: each channel gets one column for every spare_column_width
# of its width, and each column spare_rows clusters spread over the height.
# Beside a macro row the columns span the core and the clusters the band.
proc spare_sites {} {
    set core [[ord::get_db_block] getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set sites {}
    if {[info exists ::macro_row_edge]} {
        lassign [spare_band] low high
        set columns [expr {int(ceil(double([$core dx]) / $dbu / $::spare_column_width))}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
            for {set row 0} {$row < $::spare_rows} {incr row} {
                lappend sites [list $x [expr {$low + round(($row + 0.5) * ($high - $low) / $::spare_rows)}]]
            }
        }
        return $sites
    }
    foreach channel [spare_channels] {
        lassign $channel low high
        set columns [expr {max(1, int(ceil(double($high - $low) / $dbu / $::spare_column_width)))}]
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$low + round(($column + 0.5) * ($high - $low) / $columns)}]
            for {set row 0} {$row < $::spare_rows} {incr row} {
                set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $::spare_rows)}]
                lappend sites [list $x $y]
            }
        }
    }
    return $sites
}

# One cluster of the mix around a centre. Every input goes to the cluster's
# tie-low cell and every output stays open, and the cells are kept out of
# repair.
proc insert_spare_cluster {index x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set prefix [format "spare_c%02d" $index]

    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_cell] ${prefix}_tie]
    set net [odb::dbNet_create $block ${prefix}_tie_lo]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    set cells [list $tie]
    foreach {kind master count} $::spare_mix {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$k]
            if {$inst eq "NULL"} { stop "spare cells: $master cannot be created" }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { $iterm connect $net }
            }
            lappend cells $inst
        }
    }

    # Cells side by side along the row at the centre
    set width 0
    foreach inst $cells { incr width [[$inst getMaster] getWidth] }
    set left [expr {$x - $width / 2}]
    foreach inst $cells {
        $inst setLocation $left $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr left [[$inst getMaster] getWidth]
    }
    $net setDoNotTouch 1
    return [expr {[llength $cells] - 1}]
}

proc insert_spare_cells {} {
    foreach {kind master count} [concat tie $::spare_tie_cell 1 $::spare_mix] {
        if {[[ord::get_db] findMaster $master] eq "NULL"} { stop "spare cells: no master $master" }
    }
    set index 0
    set spares 0
    foreach site [spare_sites] {
        incr spares [insert_spare_cluster $index {*}$site]
        incr index
    }
    puts "Spares: $spares cells in $index clusters, [llength [spare_flops]] flops"
    return $index
}
