# ----------------------------------------------------------------------------
# trial_bank.tcl    Laid-down bank trial: grid join and pin access
# ----------------------------------------------------------------------------

source flow/stage.tcl

set trial_dir $build_dir/trial
file mkdir $trial_dir

# ============================================================================
# Trial netlist
# ============================================================================

# Two banks, one in each laid-down orientation of arrangement B, with a flop
# on every pin. Read data feeds back to the address, write data and enables,
# so that every net has a driver and a load.
set widths {addr_in 8 wd_in 128 we_in 1 ce_in 1}
set netlist [open $trial_dir/trial_bank.v w]
puts $netlist "module trial_bank (clk);\n  input clk;"
foreach bank {north south} {
    puts $netlist "  wire \[127:0\] ${bank}_rd;"
    dict for {pin width} $widths {
        puts $netlist "  wire \[[expr {$width - 1}]:0\] ${bank}_$pin;"
    }
    puts $netlist "  $bank_master ${bank}_bank (.clk(clk), .addr_in(${bank}_addr_in),\
        .wd_in(${bank}_wd_in), .we_in(${bank}_we_in), .ce_in(${bank}_ce_in), .rd_out(${bank}_rd));"
    for {set bit 0} {$bit < 128} {incr bit} {
        puts $netlist "  wire ${bank}_q$bit;"
        puts $netlist "  DFFHQNx1_ASAP7_75t_R ${bank}_capture$bit (.CLK(clk), .D(${bank}_rd\[$bit\]), .QN(${bank}_q$bit));"
    }
    set source 0
    dict for {pin width} $widths {
        for {set bit 0} {$bit < $width} {incr bit} {
            puts $netlist "  DFFHQNx1_ASAP7_75t_R ${bank}_${pin}_drive$bit (.CLK(clk),\
                .D(${bank}_q[expr {$source % 128}]), .QN(${bank}_$pin\[$bit\]));"
            incr source
        }
    }
}
puts $netlist "endmodule"
close $netlist

tech_read_lef
tech_read_liberty
read_verilog $trial_dir/trial_bank.v
link_design trial_bank
tech_apply
apply_wire_rc
create_clock -name clk -period 1000 [get_ports clk]

# ============================================================================
# Floorplan
# ============================================================================

set bank_length [microns [[[ord::get_db] findMaster $bank_master] getHeight]]
set bank_depth [microns [[[ord::get_db] findMaster $bank_master] getWidth]]
set trial_width [expr {ceil(($bank_length + 16.0) / 0.432) * 0.432}]
set trial_height [expr {ceil((2 * $bank_depth + 30.0) / 0.27) * 0.27}]
set x $core_margin_x
set y $core_margin_y
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$trial_width + 2 * $x}] [expr {$trial_height + 2 * $y}]] \
    -core_area [list $x $y [expr {$x + $trial_width}] [expr {$y + $trial_height}]]
source $tracks_tcl
apply_routing_layers

set bank_x [expr {$x + 8.0}]
set north_y [expr {floor(($y + $trial_height - $bank_depth) / 0.048) * 0.048}]
place_on_track [[ord::get_db_block] findInst north_bank] $bank_x $north_y R90
place_on_track [[ord::get_db_block] findInst south_bank] $bank_x $y MYR90
check_macros {R90 MYR90}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14
source flow/grid.tcl
pdngen
check_supply
check_macro_grid

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ============================================================================
# Placement and routing
# ============================================================================

global_placement -density $place_density
detailed_placement
global_connect
if {[catch {check_placement -verbose} message]} { stop "trial placement is not legal: $message" }

global_route -congestion_report_file $report_dir/trial_bank_congestion.rpt
detailed_route -output_drc $report_dir/trial_bank_drc.rpt

# ============================================================================
# Result
# ============================================================================

set markers 0
if {[file exists $report_dir/trial_bank_drc.rpt]} {
    set channel [open $report_dir/trial_bank_drc.rpt r]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}

# Every bank pin must be reached by a routed wire
set block [ord::get_db_block]
set open_pins 0
foreach bank {north_bank south_bank} {
    foreach iterm [[$block findInst $bank] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getWire] eq "NULL"} { incr open_pins }
    }
}

set channel [open $report_dir/trial_bank.rpt w]
puts $channel "banks              north R90, south MYR90"
puts $channel "router_markers     $markers"
puts $channel "unrouted_bank_pins $open_pins"
close $channel
puts "Trial: $markers router markers, $open_pins bank pins without a wire"
write_def $trial_dir/trial_bank.def

if {$markers > 0 || $open_pins > 0} { stop "laid-down banks are not reached cleanly" }
