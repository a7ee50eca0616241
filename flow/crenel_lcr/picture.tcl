foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid would hide the cells, so its wires and pins are dropped from this copy before the picture.
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
    }
}
save_image -width 1600 $::env(PICTURE)
