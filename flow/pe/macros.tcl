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
foreach pattern {*u_dmem0* *u_dmem1*} {
    set memory [find_macro $pattern]
    lassign [master_size $memory] width height
    place_macro -macro_name [$memory getName] -location [list $x $core_bottom] -orientation MX
    set x [expr {round(($x + $width + 2 * $halo_x) / $site_width) * $site_width}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "Macro %s %s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
            [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
    }
}
