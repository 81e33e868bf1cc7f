# PE macro placement: program SRAM along the north edge, data SRAMs along the south edge, pins facing the logic band
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.48
set row_height 3.78

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 901 "Expected one macro matching $pattern, found [llength $found]."
    }
    return [lindex $found 0]
}

proc master_size {inst} {
    set master [$inst getMaster]
    set micron [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]
}

set core_left [expr {[$core xMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]

# Program SRAM
# Flush with the core's north-west corner, unmirrored, so that its pins on the lower edge face the band.
set program [find_macro *u_prog*]
lassign [master_size $program] width height
set y [expr {$core_bottom + floor(($core_top - $height - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [$program getName] -location [list $core_left $y] -orientation R0

# Data SRAMs
# Side by side from the south-west corner, mirrored about x so that their pins face north. The west one
# is dmem0, and two halos lie between them so that no sliver of row is left.
set x $core_left
set strip_top $core_bottom
foreach pattern {*u_dmem0* *u_dmem1*} {
    set memory [find_macro $pattern]
    lassign [master_size $memory] width height
    if {$x + $width > $core_right} {
        utl::error FLW 902 [format "%s does not fit beside the other data SRAM: it would end at x = %.2f, the core at %.2f." \
            [$memory getName] [expr {$x + $width}] $core_right]
    }
    place_macro -macro_name [$memory getName] -location [list $x $core_bottom] -orientation MX
    set x [expr {round(($x + $width + 2 * $halo_x) / $site_width) * $site_width}]
    set strip_top [expr {max($strip_top, $core_bottom + $height)}]
}

# Band between the strips
# The band, less both pin-side keep-outs, holds most of the logic. Under 400 um it could not take the
# cells at the placement density, so the flow stops.
set band [expr {$y - $halo_y - ($strip_top + $halo_y)}]
if {$band < 400.0} {
    utl::error FLW 903 [format "The band between the SRAM strips is %.1f um high, under 400 um." $band]
}
puts [format "Band between the SRAM strips: %.1f um" $band]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "Macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
            [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
}
