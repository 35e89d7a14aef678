# ----------------------------------------------------------------------------
# floorplan_bad_settings.tcl    Settings read with floorplan_bad.def
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set macro_halo 2
set core_width 343.224
set core_height 85.590
set core_utilization 0.52
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_mix {
    nand2   NAND2x1_ASAP7_75t_R    2
    dff     DFFHQNx1_ASAP7_75t_R   1
}
set spare_reach 25
