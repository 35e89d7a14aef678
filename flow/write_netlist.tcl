# ----------------------------------------------------------------------------
# write_netlist.tcl    Netlist of the placed database
# ----------------------------------------------------------------------------

source flow/stage.tcl

read_db $build_dir/7_place.odb
write_verilog $build_dir/7_place.v
