# Picture of a routed layout: cells, macros and wiring, about 600 pixels wide
foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($micron)}]
save_image -resolution [expr {$width / 600.0}] $::env(PICTURE_FILE)
