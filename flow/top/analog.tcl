# AVDD and AVSS straps of the ADC, after the VDD and VSS grid
set block [ord::get_db_block]
set tech [$block getTech]
set micron [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set topmetal2 [$tech findLayer TopMetal2]

proc dbu {value} {
    expr {round($value * [[[ord::get_db_block] getTech] getDbUnitsPerMicron])}
}

set adc {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "adc_4ch12"} {
        set adc $inst
    }
}

# TopMetal2 held free during pdngen
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal2"} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Analog straps
# AVDD and AVSS are a supply of their own and never meet VDD or VSS. Each enters at a pin on the north
# edge and runs straight down on TopMetal2 onto the ADC's TopMetal1 bar of the same name, joined by a
# 5 x 5 field of TopVia2 cuts. AVDD takes the western part of the bars and AVSS the eastern, so neither
# strap lies over the other's vias.
set strap_width [dbu 10.0]
set via [$tech findVia TopVia2EWNS]
set via_pitch [dbu 1.96]
set via_inset [dbu 1.0]
foreach {name type share} {AVDD POWER 0.3 AVSS GROUND 0.7} {
    set net [$block findNet $name]
    $net setSpecial
    $net setSigType $type
    set bar [[$adc findITerm $name] getBBox]
    set x1 [expr {[$bar xMin] + round(([$bar xMax] - [$bar xMin]) * $share) - $strap_width / 2}]
    set x2 [expr {$x1 + $strap_width}]

    set wire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $wire $topmetal2 $x1 [$bar yMin] $x2 [$die yMax] STRIPE
    for {set x [expr {$x1 + $via_inset}]} {$x <= $x2 - $via_inset} {incr x $via_pitch} {
        for {set y [expr {[$bar yMin] + $via_inset}]} {$y <= [$bar yMax] - $via_inset} {incr y $via_pitch} {
            odb::dbSBox_create $wire $via $x $y STRIPE
        }
    }

    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
    $port setSpecial
    $port setSigType $type
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $topmetal2 $x1 [expr {[$die yMax] - [dbu 4.0]}] $x2 [$die yMax]
    $pin setPlacementStatus FIRM
    puts [format "%s strap on TopMetal2 at x %.2f to %.2f, from the north edge down to y %.2f" \
        $name [expr {$x1 / double($micron)}] [expr {$x2 / double($micron)}] [expr {[$bar yMin] / double($micron)}]]
}
