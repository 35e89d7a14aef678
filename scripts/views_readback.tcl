# ----------------------------------------------------------------------------
# views_readback.tcl    Hand-off views read back as a chip flow would
# ----------------------------------------------------------------------------

source flow/settings.tcl

set views_dir [expr {[info exists ::env(READBACK_VIEWS)] ? $::env(READBACK_VIEWS) : "views"}]
set mode      [expr {[info exists ::env(READBACK_MODE)] ? $::env(READBACK_MODE) : ""}]
set view_name $design_name[expr {[info exists ::env(DERIVATIVE)] && $::env(DERIVATIVE) ne "" ? "_$::env(DERIVATIVE)" : ""}]
set netlist   [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]/$view_name.v
set tech_dir  build/tech

proc fail {text} {
    puts "VIEWS READBACK FAIL: $text"
    exit 1
}

proc list_file {path} {
    if {![file readable $path]} { fail "missing $path" }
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

proc compare_pins {view found expected} {
    set missing [lmap name $expected { if {$name in $found} continue; set name }]
    set extra [lmap name $found { if {$name in $expected} continue; set name }]
    if {[llength $missing]} { fail "$view lacks [llength $missing] ports of the netlist: [lrange $missing 0 4]" }
    if {[llength $extra]} { fail "$view has [llength $extra] pins that the netlist lacks: [lrange $extra 0 4]" }
}

# The kit's Liberty warns of timing groups on output ports, hundreds of
# times, on every read.
suppress_message STA 1212

# ============================================================================
# Files
# ============================================================================

set kit_lefs [list_file $tech_dir/lef.list]
set kit_libs [list_file $tech_dir/lib_ss.list]
set abstract $views_dir/$view_name.lef
set timing_views {}
foreach name $view_modes {
    foreach corner {ss tt ff} {
        set library $view_name[expr {$name eq $functional_mode ? "" : "_$name"}]_$corner
        lappend timing_views [list $name $corner $views_dir/$library.lib $library]
    }
}
set constraint_views [lmap name $view_modes { list $name $views_dir/${view_name}_$name.sdc }]

set files [concat $kit_lefs $kit_libs [list $netlist $abstract]]
foreach view $timing_views { lappend files [lindex $view 2] }
foreach view $constraint_views { lappend files [lindex $view 1] }
foreach file $files {
    if {![file readable $file]} { fail "missing $file" }
}

# ============================================================================
# Kit and netlist
# ============================================================================

foreach lef $kit_lefs {
    if {[catch {read_lef $lef} message]} { fail "cannot read $lef: $message" }
}
foreach lib $kit_libs {
    if {[catch {read_liberty $lib} message]} { fail "cannot read $lib: $message" }
}
if {[catch {read_verilog $netlist} message]} { fail "cannot read $netlist: $message" }
if {[catch {link_design $view_name} message]} { fail "cannot link $view_name from $netlist: $message" }
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
if {![llength $ports]} { fail "$netlist gives $view_name no ports" }

# ============================================================================
# Constraints of one mode
# ============================================================================

# A second read_sdc adds to the constraints of the first, so each mode is
# read in a session of its own, started further down.
if {$mode ne ""} {
    if {$mode ni $view_modes} { fail "READBACK_MODE $mode is none of $view_modes" }
    set sdc $views_dir/${view_name}_$mode.sdc
    if {[catch {read_sdc $sdc} message]} { fail "cannot read $sdc: $message" }

    set clocks {}
    foreach name $flow_clocks {
        set clock [get_clocks -quiet $name]
        if {$clock eq ""} { fail "$sdc defines no clock $name" }
        set sources [lmap pin [get_property $clock sources] { get_full_name $pin }]
        if {$sources ne [list $name]} { fail "$sdc puts clock $name on $sources, not on port $name" }
        lappend clocks [format "%s %.0f ps" $name [get_property $clock period]]
    }

    with_output_to_variable findings {
        check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
            -unconstrained_endpoints -loops -generated_clocks
    }
    set findings [string trim $findings]

    # Spare flops have their clock tied low. They alone may stand unclocked,
    # by name, each once and all of them.
    set spares [lsort [lmap cell [get_cells -quiet spare_c*_dff_*] { get_full_name $cell }]]
    set kept {}
    set listed {}
    set declared -1
    set section ""
    foreach line [split $findings \n] {
        if {[regexp {There (?:is|are) ([0-9]+) unclocked} $line -> declared]} {
            set section unclocked
            continue
        }
        if {[regexp {^\S} $line]} { set section other }
        if {$section eq "unclocked"} {
            if {[regexp {^\s+(\S+)/CLK$} $line -> inst] && $inst in $spares && $inst ni $listed} {
                lappend listed $inst
                continue
            }
            if {[string trim $line] eq ""} continue
        }
        lappend kept $line
    }
    if {[llength $spares] && ($declared != [llength $listed] || [llength $listed] != [llength $spares])} {
        lappend kept "unclocked pins: $declared listed, [llength $listed] of [llength $spares] spare flops"
    } elseif {![llength $spares] && $declared >= 0} {
        lappend kept "There are $declared unclocked register/latch pins."
    }
    set findings [string trim [join $kept \n]]
    if {[llength $spares]} { puts "Views readback: [llength $spares] spare flops unclocked in $sdc, as placed" }

    # A clock gate held open by its test enable passes no rising edge in
    # OpenSTA with the kit's ICG model, whose falling arc carries a when
    # condition, so the registers behind it read as unconstrained. In a mode
    # that holds the test enable high, the endpoints are therefore counted
    # and reported, not judged. The sign-off times that mode itself.
    set held 0
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
        set enable [get_pins -quiet [get_full_name $gate]/SE]
        if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"} { incr held }
    }
    set judged "no unconstrained endpoint, unclocked register or port without delay"
    if {$held > 0} {
        set count 0
        regexp {There (?:is|are) ([0-9]+) unconstrained} $findings -> count
        puts "Views readback: $held clock gates held open by the test enable in $sdc, $count endpoints untimed in OpenSTA, not judged"
        set findings [join [lsearch -all -inline -not -regexp [split $findings \n] {unconstrained endpoints|^\s+\S+$}] \n]
        set judged "no unclocked register or port without delay, endpoints not judged"
    }
    if {[string trim $findings] ne ""} {
        fail "$sdc: check_setup: [join [lrange [split [string trim $findings] \n] 0 5] { / }]"
    }
    puts "Views readback: $sdc clocks [join $clocks {, }]"
    puts "VIEWS READBACK PASS: $sdc, clocks [join $flow_clocks { and }], check_setup finds $judged"
    exit 0
}

# ============================================================================
# Abstract
# ============================================================================

if {[catch {read_lef $abstract} message]} { fail "cannot read $abstract: $message" }
set master ""
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $view_name]
    if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} { fail "$abstract has no MACRO $view_name" }
if {[$master getType] ne "BLOCK"} { fail "$abstract gives $view_name CLASS [$master getType], not BLOCK" }

set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fail [format "%s gives %s SIZE %.3f BY %.3f, the die is %.3f by %.3f um" \
        $abstract $view_name $width $height $die_width $die_height]
}

set signal_pins {}
set supply_pins {}
set layer_counts [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins "$name [$mterm getSigType]"
        continue
    }
    lappend signal_pins $name
    set layers [lsort -unique [concat {*}[lmap mpin [$mterm getMPins] {
        lmap box [$mpin getGeometry] { [$box getTechLayer] getName }
    }]]]
    if {[llength $layers] != 1 || $layers ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        fail "$abstract puts pin $name on $layers, not on $pin_layer_horizontal or $pin_layer_vertical"
    }
    dict incr layer_counts $layers
}
compare_pins $abstract $signal_pins $ports
foreach supply {{VDD POWER} {VSS GROUND}} {
    if {$supply ni $supply_pins} { fail "$abstract lacks the supply pin [lindex $supply 0] ([lindex $supply 1])" }
}
set layer_text [join [lmap {layer count} [lsort -stride 2 $layer_counts] { list $layer $count }] {, }]
puts [format "Views readback: %s MACRO %s CLASS BLOCK SIZE %.3f BY %.3f, %d signal pins (%s), VDD and VSS" \
    $abstract $view_name $width $height [llength $signal_pins] $layer_text]
puts "VIEWS READBACK PASS: $abstract, block $view_name with its size and every port of the netlist"

# ============================================================================
# Timing views
# ============================================================================

# Ports that each mode's model must time. Capture holds the chains' enable
# and gates scan_out, and func holds the chains and bounds the resets by a
# maximum delay alone.
set live_ports [dict create \
    func    {desc_* res_* ring_in_* ring_out_*} \
    shift   {scan_in* scan_out* scan_en test_mode} \
    capture {desc_* res_* ring_in_* ring_out_* core_rst_n ring_rst_n}]

set directions [dict create]
foreach port [get_ports *] { dict set directions [get_full_name $port] [get_property $port direction] }

# An input must have a setup or recovery check and a hold or removal check
# against a clock, an output an arc from a clock or from an input.
proc check_arcs {lib cell mode} {
    set kinds [dict create]
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        set to [$arc_set to]
        if {$from eq "NULL" || $to eq "NULL"} continue
        set clocked [expr {[$from name] in $::flow_clocks}]
        switch -- [$arc_set role] {
            setup - recovery { if {$clocked} { dict set kinds [$to name] late 1 } }
            hold - removal   { if {$clocked} { dict set kinds [$to name] early 1 } }
            "Reg Clk to Q"   { if {$clocked} { dict set kinds [$to name] out 1 } }
            combinational    { dict set kinds [$to name] out 1 }
        }
    }

    if {![dict exists $::live_ports $mode]} { fail "no live ports are listed for the $mode model" }
    set checked {}
    set faults {}
    foreach pattern [dict get $::live_ports $mode] {
        set matched [lsearch -all -inline -glob $::ports $pattern]
        if {![llength $matched]} { fail "the netlist has no port $pattern for the $mode model" }
        foreach port $matched {
            if {$port in $checked} continue
            lappend checked $port
            set found [expr {[dict exists $kinds $port] ? [dict get $kinds $port] : {}}]
            if {[dict get $::directions $port] eq "output"} {
                if {![dict exists $found out]} { lappend faults "$port (no clock-to-output or combinational arc)" }
            } else {
                set missing {}
                if {![dict exists $found late]} { lappend missing "setup or recovery" }
                if {![dict exists $found early]} { lappend missing "hold or removal" }
                if {[llength $missing]} { lappend faults "$port (no [join $missing { and no }] to a clock)" }
            }
        }
    }
    if {[llength $faults]} {
        fail "$lib lacks the arcs of [llength $faults] live ports of $mode: [join [lrange $faults 0 4] {, }]"
    }
    return [llength $checked]
}

foreach view $timing_views {
    lassign $view model_mode corner lib library
    if {[catch {read_liberty $lib} message]} { fail "cannot read $lib: $message" }
    set cell [get_lib_cells -quiet $library/$view_name]
    if {$cell eq ""} { fail "$lib has no cell $view_name in library $library" }

    # Bus pins come back with their bits, and only the bits are compared.
    set names [lmap pin [get_lib_pins $library/$view_name/*] { get_name $pin }]
    set buses [lsort -unique [lmap name $names {
        if {![regexp {^(.*)\[[0-9]+\]$} $name -> bus]} continue
        set bus
    }]]
    set bits [lmap name $names { if {$name in $buses} continue; set name }]
    compare_pins $lib $bits $ports
    foreach clock $flow_clocks {
        if {![get_property [get_lib_pins $library/$view_name/$clock] is_clock]} {
            fail "$lib does not mark $clock as a clock pin"
        }
    }
    set area [get_property $cell area]
    if {![string is double -strict $area] || abs($area - $width * $height) > 0.01} {
        fail [format "%s gives %s area %s, the footprint is %.3f um2" $lib $view_name $area [expr {$width * $height}]]
    }
    set timed [check_arcs $lib $cell $model_mode]
    puts "Views readback: $lib library $library cell $view_name, [llength $bits] pins, clocks [join $flow_clocks { and }], area $area"
    puts "VIEWS READBACK PASS: $lib, $model_mode model with every port of the netlist, the footprint as area and arcs on its $timed live ports"
}

# ============================================================================
# Constraints
# ============================================================================

foreach view $constraint_views {
    set ::env(READBACK_MODE) [lindex $view 0]
    set status [catch {exec openroad -exit -no_splash -threads 4 [info script] 2>@1} output]
    unset ::env(READBACK_MODE)
    set lines [split [string trim $output] \n]
    foreach line $lines {
        if {[regexp {^(Views readback|VIEWS READBACK|\[ERROR|Error)} $line]} { puts $line }
    }
    if {$status} {
        if {![llength [lsearch -all -regexp $lines {^VIEWS READBACK FAIL}]]} {
            puts [join [lrange $lines end-4 end] \n]
        }
        fail "the session that reads [lindex $view 1] failed"
    }
}

puts "VIEWS READBACK PASS: [expr {1 + [llength $timing_views] + [llength $constraint_views]}] views in $views_dir read back"
