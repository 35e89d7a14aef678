# ----------------------------------------------------------------------------
# eco_load.tcl    Database of the ECO'd layout from its spliced DEF
# ----------------------------------------------------------------------------

source flow/stage.tcl

tech_read_lef
read_def $build_dir/eco.def
write_db $build_dir/11_eco.odb
