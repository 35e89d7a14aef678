# ----------------------------------------------------------------------------
# clock_picture.tcl    Picture of the routed clock trees
# ----------------------------------------------------------------------------
#
# PICTURE_DEF=build/p4/flow/final.def PICTURE_PNG=$PWD/doc/figures/clock_p4.png \
#     QT_QPA_PLATFORM=offscreen openroad -exit flow/clock_picture.tcl

source build/tech/setup.tcl
tech_read_lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Only the clock nets' wires, the tree's cells and the macros stay in this
# session's copy, since the GUI's display controls are not at hand here.
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    }
}
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} { set clocked 1 }
    }
    if {$clocked} {
        incr kept
    } else {
        odb::dbInst_destroy $inst
    }
}
puts "Clock picture: $kept clock cells kept"
save_image -resolution 0.25 $::env(PICTURE_PNG)
