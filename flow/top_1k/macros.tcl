# lullaby_top_1k macro placement, ADC keep-out and analog pins
set block [ord::get_db_block]
set tech [$block getTech]
set micron [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width 0.48
set row_height 3.78

set pe_west_margin 60.0
set pe_channel 30.0
set pe_east_margin_least 40.0
set axi_band 240.0
set stage_gap 20.0
set adc_keepout 40.0
set strip_under_stage_least 150.0

proc um {value} {
    expr {$value / double([[[ord::get_db_block] getTech] getDbUnitsPerMicron])}
}

proc snap_down {value origin grid} {
    expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

proc macros_of {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc size_of {inst} {
    set master [$inst getMaster]
    list [um [$master getWidth]] [um [$master getHeight]]
}

proc place {inst x y} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
}

set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]

# PE row
# Four PEs along the south edge, u_pe0 in the west, links facing each other across the channels. The
# PE pins lie on the top's Metal3 and Metal4 tracks only if the origin is on the 0.48 x 0.42 grid.
set pes [macros_of lullaby_pe_1k]
if {[llength $pes] != 4} {
    utl::error FLW 961 "Expected four lullaby_pe_1k instances, found [llength $pes]."
}
lassign [size_of [lindex $pes 0]] pe_width pe_height
set x [snap_down [expr {$die_left + $pe_west_margin}] 0.0 $site_width]
foreach pe $pes {
    place $pe $x $core_bottom
    set pe_right [expr {$x + $pe_width}]
    set x [snap_down [expr {$pe_right + $pe_channel}] 0.0 $site_width]
}
if {$die_right - $pe_right < $pe_east_margin_least} {
    utl::error FLW 962 [format "The PE row ends %.1f um from the east edge, the result path needs %.1f um." \
        [expr {$die_right - $pe_right}] $pe_east_margin_least]
}
set pe_top [expr {$core_bottom + $pe_height}]

# Staging SRAMs
# Against the north edge above PE 0, east of the AXI block, pins down towards their registers. u_stage1
# (the 1024-word calibration line, written over AXI) is the western one, u_stage0 (samples from the ADC)
# the eastern. u_stage1 is the strip's tallest macro, and the band below it carries the broadcast and
# status wires of all four PEs, so the script stops when that band is narrower than the floorplan
# document's derivation allows.
set stages [lsort -decreasing [lmap inst [macros_of RM_IHPSG13_2P_*] {$inst getName}]]
set x [snap_down [expr {$die_left + $axi_band}] 0.0 $site_width]
foreach name $stages {
    set stage [$block findInst $name]
    lassign [size_of $stage] width height
    set y [snap_down [expr {$core_top - $height}] $core_bottom $row_height]
    if {$y < $pe_top + $strip_under_stage_least} {
        utl::error FLW 963 [format "%s would leave %.1f um above the PE row, under the %.1f um derived." \
            $name [expr {$y - $pe_top}] $strip_under_stage_least]
    }
    place $stage $x $y
    set x [snap_down [expr {$x + $width + $stage_gap}] 0.0 $site_width]
}

# ADC
# In the north-east corner of the core. Its pins sit on the 0.48 um grid of its own origin, so the
# origin goes on the same grid as the Metal2 and Metal4 tracks.
set adc [lindex [macros_of adc_4ch12] 0]
lassign [size_of $adc] adc_width adc_height
set adc_left [snap_down [expr {$core_right - $adc_width}] 0.0 $site_width]
set adc_bottom [snap_down [expr {$core_top - $adc_height}] $core_bottom $row_height]
place $adc $adc_left $adc_bottom
set adc_right [expr {$adc_left + $adc_width}]
set adc_top [expr {$adc_bottom + $adc_height}]
if {$adc_bottom - $adc_keepout < $pe_top} {
    utl::error FLW 964 "The ADC keep-out reaches down into the PE row."
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "Macro %s (%s) at %.2f %.2f to %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

# ADC keep-out
# An L of 40 um on the west and south sides of the ADC. Cells are kept out by hard placement blockages,
# and signal wires by obstructions on every signal layer, except for an opening on the layer of the ADC's
# south pins across the span of those pins. The opening ends at the ADC and its layer runs north to
# south only, so no other net gains by entering it. The power grid keeps TopMetal2 out of the keep-out
# by itself. The sliver between the ADC and the die edge to the north and east is outside the core.
set keepout_left [expr {$adc_left - $adc_keepout}]
set keepout_bottom [expr {$adc_bottom - $adc_keepout}]
set keepout_boxes [list \
    [list $keepout_left $keepout_bottom $adc_left $die_top] \
    [list $adc_left $keepout_bottom $die_right $adc_bottom]]
foreach box $keepout_boxes {
    create_blockage -region $box
}

# One opening for each layer that has south pins, from the westmost to the eastmost pin. An opening for
# each pin alone would leave the global router one track or none in the gcells between them.
set openings {}
foreach iterm [$adc getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set box [$iterm getBBox]
    if {[um [$box yMax]] <= $adc_bottom + 2.0} {
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set name [[$shape getTechLayer] getName]
        set left [expr {[um [$box xMin]] - 1.0}]
        set right [expr {[um [$box xMax]] + 1.0}]
        if {[dict exists $openings $name]} {
            lassign [dict get $openings $name] other_left other_right
            set left [expr {min($left, $other_left)}]
            set right [expr {max($right, $other_right)}]
        }
        dict set openings $name [list $left $right]
    }
}

set top_signal_layer [[$tech findLayer TopMetal1] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal_layer} {
        continue
    }
    set name [$layer getName]
    set pieces [list [list $keepout_left $keepout_bottom $adc_left $die_top]]
    if {[dict exists $openings $name]} {
        lassign [dict get $openings $name] left right
        lappend pieces [list $adc_left $keepout_bottom $left $adc_bottom]
        lappend pieces [list $right $keepout_bottom $die_right $adc_bottom]
    } else {
        lappend pieces [list $adc_left $keepout_bottom $die_right $adc_bottom]
    }
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        odb::dbObstruction_create $block $layer \
            [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
            [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
    }
}
puts [format "ADC keep-out: x %.2f to %.2f, y %.2f to %.2f, openings %s" \
    $keepout_left $adc_left $keepout_bottom $adc_bottom $openings]

# Analog inputs
# Each adc_vin pin goes on the north edge straight above the VIN pin of the ADC that it feeds, on the
# same layer, so that its wire is one short vertical segment.
foreach iterm [$adc getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach bterm [$net getBTerms] {
        if {![string match adc_vin* [$bterm getName]]} {
            continue
        }
        set box [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
        place_pin -pin_name [$bterm getName] -layer [$layer getName] -location [list $x $die_top] \
            -force_to_die_boundary
        puts [format "Pin %s above %s/%s at x %.2f" [$bterm getName] [$adc getName] [[$iterm getMTerm] getName] $x]
    }
}
