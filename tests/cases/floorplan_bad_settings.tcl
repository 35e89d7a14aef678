# ----------------------------------------------------------------------------
# floorplan_bad_settings.tcl    Settings read with floorplan_bad.def
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set macro_halo 2
set core_aspect 4.0
set core_utilization 0.52
