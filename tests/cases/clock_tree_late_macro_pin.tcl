# ----------------------------------------------------------------------------
# clock_tree_late_macro_pin.tcl    Bad input: one macro clocked 60 ps late
# ----------------------------------------------------------------------------

# The wire into the clock pin of the first fakeram_256x64 macro (an
# attribute macro on the base, a bank way on the derivative) is given 60 ps
# of delay at the session's corner, as if that macro hung on a late branch
# of the tree.
set macro [lindex [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] 0]
set clock_pin [get_pins -of_objects $macro -filter "name == clk"]
set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
if {[llength $clock_pin] != 1 || [llength $driver] != 1} {
    error "no single driver for the clock pin of [get_full_name $macro]"
}
set_assigned_delay -net -scene $::clock_tree_corner -from $driver -to $clock_pin 60
puts "Bad input: [get_full_name $clock_pin] delayed by 60 ps at $::clock_tree_corner"
