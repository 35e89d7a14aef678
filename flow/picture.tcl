# ----------------------------------------------------------------------------
# picture.tcl    Layout picture from a stage's DEF
# ----------------------------------------------------------------------------
#
# PICTURE_DEF=build/flow/7_place.def PICTURE_PNG=$PWD/doc/figures/placed.png \
#     QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

source build/tech/setup.tcl
tech_read_lef
read_def $::env(PICTURE_DEF)

# Display controls need the GUI, so the grid is dropped from this session's
# copy instead, to leave cells and macros in view.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}
save_image -resolution 0.25 $::env(PICTURE_PNG)
