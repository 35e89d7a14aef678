# ----------------------------------------------------------------------------
# eco_spares.tcl    Metal-only ECO: new logic wired onto spare cells
# ----------------------------------------------------------------------------

source flow/stage.tcl

foreach name {ECO_PLAN ECO_LOGIC ECO_BASE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} { stop "$name names no readable file" }
}
source $::env(ECO_PLAN)
open_stage $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# New logic
# ============================================================================

# Gates of the mapped netlist: master, name and pin-to-net pairs
set channel [open $::env(ECO_LOGIC) r]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text "" text
if {![regexp "module\\s+$eco_module\\s*\\(" $text]} { stop "$::env(ECO_LOGIC) holds no module $eco_module" }
set gates {}
foreach {all master name pins} [regexp -all -inline {\n\s*([A-Za-z0-9_]+)\s+(\S+)\s*\(((?:\s*\.[A-Za-z0-9_]+\([^()]*\)\s*,?)+)\s*\);} $text] {
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(\s*([^()\s]*)\s*\)} $pins] {
        dict set connections $pin $net
    }
    lappend gates [list $master $name $connections]
}
set cell_count [regexp -all {\n\s*[A-Z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s} $text]
if {![llength $gates] || [llength $gates] != $cell_count} {
    stop "read [llength $gates] gates of $cell_count cells in $::env(ECO_LOGIC)"
}
puts "ECO: [llength $gates] gates in $eco_module"

# ============================================================================
# Registers of the base
# ============================================================================

# A register is found by its RTL name, which the synthesized cell carries
# before its '$' suffix.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[string first "$name\$" $plain] == 0} { lappend found $inst }
    }
    if {[llength $found] != 1} { stop "register $name matches [llength $found] cells" }
    return [lindex $found 0]
}

proc data_pin {inst} {
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stop "[$inst getName] has no connected D pin" }
    return $iterm
}

# Port nets: an input is the net now at its register's D pin.
set port_net {}
set output_pin {}
set input_register {}
foreach {port name} $eco_inputs {
    dict set port_net $port [[data_pin [register $name]] getNet]
    dict set input_register $port [register $name]
}
foreach {port name} $eco_outputs {
    dict set output_pin $port [data_pin [register $name]]
}

# ============================================================================
# Spares for the gates
# ============================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Output pin and input pins of each gate from its master
set db [ord::get_db]
set output_of {}
set inputs_of {}
foreach gate $gates {
    lassign $gate master name connections
    set found [$db findMaster $master]
    if {$found eq "NULL"} { stop "$name: no master $master" }
    dict for {pin net} $connections {
        set mterm [$found findMTerm $pin]
        if {$mterm eq "NULL"} { stop "$name: $master has no pin $pin" }
        if {[$mterm getIoType] eq "OUTPUT"} {
            dict set output_of $name $net
        } else {
            dict lappend inputs_of $name $net
        }
    }
}

# Each gate aims at the mean place of its loads and of the base registers
# whose nets it takes: a load is a register for an output, or a gate behind
# it. Gates are taken from the outputs back, so each finds its loads' places
# already set.
set target {}
set order {}
set left [lmap gate $gates { lindex $gate 1 }]
while {[llength $left]} {
    set progress 0
    foreach name $left {
        set net [dict get $output_of $name]
        set places {}
        set waiting 0
        if {[dict exists $output_pin $net]} { lappend places [centre [[dict get $output_pin $net] getInst]] }
        foreach input [dict get $inputs_of $name] {
            if {[dict exists $input_register $input]} { lappend places [centre [dict get $input_register $input]] }
        }
        foreach other $left {
            if {$other ne $name && $net in [dict get $inputs_of $other]} { set waiting 1 }
        }
        if {$waiting} continue
        foreach other $order {
            if {$net in [dict get $inputs_of $other]} { lappend places [dict get $target $other] }
        }
        if {![llength $places]} { stop "gate $name drives nothing" }
        set x 0
        set y 0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        dict set target $name [list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]]
        lappend order $name
        set left [lsearch -all -inline -not -exact $left $name]
        set progress 1
    }
    if {!$progress} { stop "the new logic has a loop" }
}

# Free spares by master: a spare is free while its output is open.
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_c([0-9]+)_(\w+)_[0-9]+$} [$inst getName] -> cluster kind] || $kind eq "tie"} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {$open} { dict lappend free [[$inst getMaster] getName] $inst }
}

# Spares whose pins the router could not reach in an earlier pass
# (eco_avoid.txt, written by eco_route.tcl) are left out.
set avoid {}
if {[file readable $build_dir/eco_avoid.txt]} {
    set channel [open $build_dir/eco_avoid.txt r]
    set avoid [split [string trim [read $channel]] \n]
    close $channel
}
dict for {master insts} $free {
    set kept {}
    foreach inst $insts {
        if {[$inst getName] ni $avoid} { lappend kept $inst }
    }
    dict set free $master $kept
}
if {[llength $avoid]} { puts "ECO: spares left out: [join $avoid { }]" }

set spare_of {}
foreach name $order {
    set master [lindex [lsearch -inline -index 1 $gates $name] 0]
    lassign [dict get $target $name] x y
    set best ""
    set best_distance 0
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { stop "no free spare $master for $name" }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set spare_of $name $best
    puts [format "ECO: %-6s %-22s on %-22s %6.1f um from its aim" $name $master [$best getName] \
        [expr {double($best_distance) / $dbu}]]
}

# ============================================================================
# Connections
# ============================================================================

# Nets whose pins change lose their wires and are routed again: the new
# nets, the port nets, and the tie nets of the clusters whose spares are
# taken.
set patch {}
proc patch_net {net} {
    if {[$net getName] ni $::patch} { lappend ::patch [$net getName] }
}

proc logic_net {net} {
    if {[dict exists $::port_net $net]} { return [dict get $::port_net $net] }
    set name [regsub -all {[^A-Za-z0-9]+} "${::eco_name}_$net" _]
    set name [string trimright $name _]
    set found [$::block findNet $name]
    if {$found eq "NULL"} { set found [odb::dbNet_create $::block $name] }
    return $found
}

dict for {port iterm} $output_pin {
    set old [$iterm getNet]
    patch_net $old
    $iterm disconnect
    set net [logic_net $port]
    $iterm connect $net
    patch_net $net
}
foreach name $order {
    lassign [lsearch -inline -index 1 $gates $name] master name connections
    set inst [dict get $spare_of $name]
    $inst setDoNotTouch 0
    dict for {pin net_name} $connections {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            set old [$iterm getNet]
            patch_net $old
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch 1
        }
        set net [logic_net $net_name]
        $iterm connect $net
        patch_net $net
    }
    $inst setDoNotTouch 1
}

# ============================================================================
# Repeaters
# ============================================================================

# A spare x1 gate cannot drive a net that spans clusters within the slew
# limit. A new net whose pins span more than spare_buffer_span um (half the
# perimeter of their box) is therefore taken over by the free spare buffer
# nearest its driver, which then drives every load. A base net that the new
# logic taps is treated alike for its spare loads alone, since its driver
# cannot be resized: the buffer near the driver takes them, and the base
# loads keep their wire.
set buffer_master [lindex $spare_mix [expr {[lsearch -exact $spare_mix buf] + 1}]]
set repeated 0
foreach name $patch {
    set net [$block findNet $name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set tapped [expr {![regexp {^spare_c} [[$driver getInst] getName]]}]
    if {$tapped} {
        set spare_loads {}
        foreach iterm $loads {
            if {[regexp {^spare_c} [[$iterm getInst] getName]]} { lappend spare_loads $iterm }
        }
        set loads $spare_loads
        if {![llength $loads]} continue
    }
    set xs {}
    set ys {}
    foreach iterm [concat $driver $loads] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$span <= $spare_buffer_span} continue

    lassign [centre [$driver getInst]] x y
    set best ""
    foreach inst [expr {[dict exists $free $buffer_master] ? [dict get $free $buffer_master] : {}}] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { stop "no free spare $buffer_master to drive $name" }

    # A tapped base net gains nothing from a buffer farther from its driver
    # than the spare loads themselves.
    set nearest ""
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$tapped && $best_distance >= $nearest} {
        puts [format "ECO: %s spans %.1f um, but its nearest free buffer is %.1f um off the driver" \
            $name $span [expr {double($best_distance) / $dbu}]]
        continue
    }
    dict set free $buffer_master [lsearch -all -inline -not -exact [dict get $free $buffer_master] $best]

    set driven [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $driven
        $load setDoNotTouch $kept
    }
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set tie [$iterm getNet]
            patch_net $tie
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $driven
        }
    }
    $best setDoNotTouch 1
    patch_net $driven
    dict set spare_of ${name}_buffer $best
    lappend order ${name}_buffer
    incr repeated
    puts [format "ECO: %s spans %.1f um, %s drives its %d loads from %.1f um off the driver" \
        $name $span [$best getName] [llength $loads] [expr {double($best_distance) / $dbu}]]
}
puts "ECO: $repeated spare buffers added as repeaters"

# ============================================================================
# Save
# ============================================================================

set rerouted 0
foreach name $patch {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "ECO: [llength $patch] nets to route, $rerouted of them with wires taken off"

set channel [open $build_dir/eco_patch_nets.txt w]
puts $channel [join $patch \n]
close $channel
set channel [open $report_dir/eco_spares.rpt w]
foreach name $order {
    set inst [dict get $spare_of $name]
    lassign [centre $inst] x y
    puts $channel [format "%-8s %-22s %-24s %8.3f %8.3f" $name \
        [[$inst getMaster] getName] [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $channel

write_db $build_dir/eco_patched.odb
write_def $build_dir/eco_patched.def
