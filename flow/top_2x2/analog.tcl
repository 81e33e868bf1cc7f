# AVDD and AVSS straps of the ADC, after the VDD and VSS grid
# AVDD and AVSS are a supply of their own and never meet VDD or VSS. In R270 the ADC's TopMetal1 AVDD and
# AVSS bars run south to north next to the east die edge, AVDD the outer one. Each supply enters at two pins
# on the east edge and runs straight west on TopMetal2 onto its bar, joined by a field of TopVia2 cuts. The
# straps lie between the VDD and VSS pairs over the ADC, 10 um clear of them; the AVSS strap passes over
# the AVDD bar with no cut.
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
set adc_box [$adc getBBox]

# Free TopMetal2 over the ADC: the gaps between the VDD and VSS stripes that cross it
set taken {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            if {[$sbox yMax] > [$adc_box yMin] && [$sbox yMin] < [$adc_box yMax] && [$sbox xMax] > [$adc_box xMin]} {
                lappend taken [list [$sbox yMin] [$sbox yMax]]
            }
        }
    }
}
set taken [lsort -integer -index 0 $taken]
set gaps {}
for {set i 1} {$i < [llength $taken]} {incr i} {
    set low [lindex [lindex $taken [expr {$i - 1}] 1]]
    set high [lindex [lindex $taken $i] 0]
    if {$high - $low >= [dbu 60.0]} {
        lappend gaps [list $low $high]
    }
}
if {[llength $gaps] < 2} {
    utl::error FLW 983 "Expected two gaps between the stripes over the ADC, found [llength $gaps]."
}

set strap_height [dbu 20.0]
set clearance [dbu 10.0]
set via [$tech findVia TopVia2EWNS]
set via_pitch [dbu 1.96]
set via_inset [dbu 1.0]
foreach {name type} {AVDD POWER AVSS GROUND} {
    set net [$block findNet $name]
    $net setSpecial
    $net setSigType $type
    set bar [[$adc findITerm $name] getBBox]
    set wire [odb::dbSWire_create $net ROUTED]
    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
    $port setSpecial
    $port setSigType $type
    set index 0
    foreach gap [lrange $gaps 0 1] {
        # AVDD in the lower part of each gap, AVSS in the upper
        lassign $gap low high
        if {$name eq "AVDD"} {
            set y1 [expr {$low + $clearance}]
        } else {
            set y1 [expr {$high - $clearance - $strap_height}]
        }
        set y2 [expr {$y1 + $strap_height}]
        odb::dbSBox_create $wire $topmetal2 [$bar xMin] $y1 [$die xMax] $y2 STRIPE
        for {set x [expr {[$bar xMin] + $via_inset}]} {$x <= [$bar xMax] - $via_inset} {incr x $via_pitch} {
            for {set y [expr {$y1 + $via_inset}]} {$y <= $y2 - $via_inset} {incr y $via_pitch} {
                odb::dbSBox_create $wire $via $x $y STRIPE
            }
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $topmetal2 [expr {[$die xMax] - [dbu 4.0]}] $y1 [$die xMax] $y2
        $pin setPlacementStatus FIRM
        puts [format "%s strap %d on TopMetal2 from the east edge to x %.2f, y %.2f to %.2f" $name [incr index] \
            [expr {[$bar xMin] / double($micron)}] [expr {$y1 / double($micron)}] [expr {$y2 / double($micron)}]]
    }
}
