# ----------------------------------------------------------------------------
# floorplan_bad_settings.tcl    Settings read with floorplan_bad.def
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set macro_halo 2
set core_width 343.224
set core_height 85.590
set core_utilization 0.52
