# ----------------------------------------------------------------------------
# 3_pdn.tcl    Power grid from M1 rails to M9 pins
# ----------------------------------------------------------------------------

source flow/stage.tcl
open_stage $build_dir/2_floorplan.odb

source flow/grid.tcl
pdngen

check_supply
check_macro_grid

save_stage 3_pdn
