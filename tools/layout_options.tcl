# ----------------------------------------------------------------------------
# layout_options.tcl    laypnr's own repair options for the stages
# ----------------------------------------------------------------------------

# Port nets held by case analysis are buffered too, since laypnr otherwise
# leaves all their loads on the port (RSZ-9702).
set ::repair_case_ports      {-case_ports}

# Setup repair after the tree changes the cells of failing paths alone.
# Without it, laypnr sizes every cell of the block together before detailed
# routing whenever a few ends fall under its target (RSZ-9969).
set ::repair_failing_paths   {-few_cells}

# Hold repair after the tree pads only the ends under the floor, and keeps
# nothing in hand at those that meet it.
set ::repair_hold_floor      {-hold_missed_only}

# Opens, shorts and dangling wires of the routed nets, as a count
proc wiring_faults {} { check_wiring }

# The estimate from placement prices clock trunks by set_wire_rc -clock, as
# OpenROAD does, for the tree stage and the hold judgement on the tree's
# estimate. laypnr otherwise prices them by the layers that they will be
# routed on (EST-0326). Later estimates keep taut routes.
proc estimate_tree {} {
    set_global_route_estimate centers
    estimate_parasitics -placement
    set_global_route_estimate taut
}
