# Macro placement of the compact outline, the ADC keep-out ring and the analog pins
#
# Two rows of PEs with the top's strip between them. South row u_pe0 (west) and u_pe1 (east) in R0; north
# row u_pe3 (west) and u_pe2 (east) in R180, so that every PE's north edge faces the strip. The ADC stands
# at the strip's east end in R270, flush with the east die edge, with a keep-out ring that runs on to the
# die edge. The staging SRAMs hang from the strip's north side, pins down towards the logic. doc/floorplan.rst
# derives the channel, gap and strip figures.
set block [ord::get_db_block]
set tech [$block getTech]
set micron [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width 0.48
set track_y 0.42
set row_height 3.78

# West channel (edge margin included) and the channel between the PEs of a row
set pe_west_channel 40.32
set pe_channel 30.0
set pe_east_channel_least 40.0
# The strip between the rows, and the gap under the ADC keep-out for u_pe1's north-pin nets and the turn
set strip_height 530.0
set adc_gap_below 60.0
set adc_keepout 40.0
# The staging SRAMs: the gap above them for u_pe2's north-pin nets, the channel east of them for the turn
# wires and the capture logic, and the gap between the two
set stage_gap_north 40.0
set stage_channel_east 80.0
set stage_gap 20.0

proc um {value} {
    expr {$value / double([[[ord::get_db_block] getTech] getDbUnitsPerMicron])}
}

proc snap_down {value origin grid} {
    expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

proc snap_up {value origin grid} {
    expr {$origin + ceil(($value - $origin) / $grid - 1e-6) * $grid}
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

# The lower-left corner of the placed outline goes to x y. The macro placer takes only places inside the
# core, and the ADC stands outside it, against the die edge, so the database is set directly.
proc place {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * [[[ord::get_db_block] getTech] getDbUnitsPerMicron])}] \
        [expr {round($y * [[[ord::get_db_block] getTech] getDbUnitsPerMicron])}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {abs([um [$box xMin]] - $x) > 0.001 || abs([um [$box yMin]] - $y) > 0.001} {
        utl::error FLW 971 [format "%s landed at %.3f %.3f, not at %.3f %.3f." [$inst getName] \
            [um [$box xMin]] [um [$box yMin]] $x $y]
    }
}

set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]

# PE rows
# The PE's width and height are whole Metal4 and Metal3 pitches, so an origin on the 0.48 x 0.42 grid puts
# the pins of both orientations on the top's tracks. The south row sits on the core's south edge, the
# north row a strip's height above it.
foreach name {u_pe0 u_pe1 u_pe2 u_pe3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lullaby_pe"} {
        utl::error FLW 972 "Expected lullaby_pe instance $name."
    }
    set pe($name) $inst
}
lassign [size_of $pe(u_pe0)] pe_width pe_height
set west_x [snap_down [expr {$die_left + $pe_west_channel}] 0.0 $site_width]
set east_x [snap_down [expr {$west_x + $pe_width + $pe_channel}] 0.0 $site_width]
set south_y $core_bottom
set south_top [expr {$south_y + $pe_height}]
set north_y [snap_down [expr {$south_top + $strip_height}] 0.0 $track_y]
set north_top [expr {$north_y + $pe_height}]
if {$north_top > $core_top + 1e-6} {
    utl::error FLW 973 [format "The north row ends at %.2f um, above the core's %.2f um." $north_top $core_top]
}
place $pe(u_pe0) $west_x $south_y R0
place $pe(u_pe1) $east_x $south_y R0
place $pe(u_pe3) $west_x $north_y R180
place $pe(u_pe2) $east_x $north_y R180
set pe_right [expr {$east_x + $pe_width}]
if {$die_right - $pe_right < $pe_east_channel_least} {
    utl::error FLW 974 [format "The east channel is %.1f um, the turn needs %.1f um." \
        [expr {$die_right - $pe_right}] $pe_east_channel_least]
}

# ADC
# R270 turns its digital pins (south in its own view) to the west and its VIN, AVDD and AVSS pins to the
# east. It stands flush with the east die edge, its keep-out 40 um clear of both PE rows. Its digital pins
# lie 6.72 um apart on Metal2, and the origin puts them on Metal3 tracks, which reach them from the west.
set adc [lindex [macros_of adc_4ch12] 0]
lassign [size_of $adc] adc_view_width adc_view_height
set adc_width $adc_view_height
set adc_height $adc_view_width
set adc_left [expr {$die_right - $adc_width}]
set adc_bottom [expr {$south_top + $adc_gap_below + $adc_keepout}]
set pin_offset [expr {fmod($adc_height - 15.36, $track_y)}]
set adc_bottom [expr {[snap_up $adc_bottom 0.0 $track_y] - $pin_offset}]
if {$adc_bottom < $south_top + $adc_gap_below + $adc_keepout - 1e-6} {
    set adc_bottom [expr {$adc_bottom + $track_y}]
}
place $adc $adc_left $adc_bottom R270
set adc_top [expr {$adc_bottom + $adc_height}]
if {$adc_top + $adc_keepout > $north_y - 20.0} {
    utl::error FLW 975 [format "The ADC keep-out ends %.1f um below the north row." [expr {$north_y - $adc_top - $adc_keepout}]]
}
set keepout_left [expr {$adc_left - $adc_keepout}]
set keepout_bottom [expr {$adc_bottom - $adc_keepout}]
set keepout_top [expr {$adc_top + $adc_keepout}]

# Staging SRAMs
# Side by side under the north row, pins down towards their registers in the strip, with a gap above them
# for u_pe2's north-pin nets and a channel east of them for the turn wires and the capture logic. u_stage0
# (samples from the ADC) is the eastern one, beside the capture logic; u_stage1 (calibration line, written
# over AXI) the western one, nearer the AXI block.
set stage_names [lsort -decreasing [lmap inst [macros_of RM_IHPSG13_2P_*] {$inst getName}]]
set x [expr {$keepout_left - $stage_channel_east}]
foreach name [lreverse $stage_names] {
    set stage [$block findInst $name]
    lassign [size_of $stage] width height
    set x [snap_down [expr {$x - $width}] 0.0 $site_width]
    set y [snap_down [expr {$north_y - $stage_gap_north - $height}] $core_bottom $row_height]
    place $stage $x $y R0
    set x [expr {$x - $stage_gap}]
}
set stage_west [expr {$x + $stage_gap}]
if {$stage_west - $core_left < 150.0} {
    utl::error FLW 976 [format "The staging SRAMs leave %.1f um at the strip's west end." [expr {$stage_west - $core_left}]]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "Macro %s (%s) %s at %.2f %.2f to %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}

# ADC keep-out ring
# 40 um on the ADC's west, north and south sides; the north and south arms run on to the east die edge and
# the ADC's east side is the die edge, so no lane is left beside it. Cells are kept out by hard placement
# blockages, signal wires by obstructions on every signal layer, except where the ADC's own digital pins
# are reached: Metal3 across the west arm over the span of those pins, since Metal3 runs west to east and
# ends at the ADC, and Metal2 in a 2 um slot against the ADC's west side over each pin, where the pin is
# entered. One Metal2 band over the whole span let the router run a turn link in on Metal3, along the band
# and out again on Metal3, so the band is open only over the pins themselves. The power grid's TopMetal2
# stripes at the ADC's own supply bars cross the west arm onto them (pdn.tcl).
set ring [list \
    [list $keepout_left $keepout_bottom $adc_left $keepout_top] \
    [list $adc_left $adc_top $die_right $keepout_top] \
    [list $adc_left $keepout_bottom $die_right $adc_bottom]]
foreach box $ring {
    create_blockage -region $box
}

set pin_low 1e9
set pin_high -1e9
set pin_layers {}
set pin_slots {}
foreach iterm [$adc getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set box [$iterm getBBox]
    if {[um [$box xMin]] <= $adc_left + 2.0} {
        set pin_low [expr {min($pin_low, [um [$box yMin]] - 1.0)}]
        set pin_high [expr {max($pin_high, [um [$box yMax]] + 1.0)}]
        lappend pin_slots [list [expr {[um [$box yMin]] - 1.0}] [expr {[um [$box yMax]] + 1.0}]]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getName] ni $pin_layers} {
            lappend pin_layers [$layer getName]
        }
    }
}
if {$pin_layers ne {Metal2}} {
    utl::error FLW 977 "Expected the ADC's west pins on Metal2 alone, found: $pin_layers."
}
set openings [dict create Metal3 [list $keepout_left $pin_low $adc_left $pin_high]]

set top_signal_layer [[$tech findLayer TopMetal1] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_signal_layer} {
        continue
    }
    set name [$layer getName]
    set pieces [lrange $ring 1 2]
    if {$name eq "Metal2"} {
        # The west arm but the slots over the pins
        lappend pieces [list $keepout_left $keepout_bottom [expr {$adc_left - 2.0}] $keepout_top]
        set y $keepout_bottom
        foreach slot [lsort -real -index 0 $pin_slots] {
            lassign $slot slot_low slot_high
            if {$slot_low > $y} {
                lappend pieces [list [expr {$adc_left - 2.0}] $y $adc_left $slot_low]
            }
            set y [expr {max($y, $slot_high)}]
        }
        lappend pieces [list [expr {$adc_left - 2.0}] $y $adc_left $keepout_top]
    } elseif {[dict exists $openings $name]} {
        lassign [dict get $openings $name] x1 y1 x2 y2
        lappend pieces [list $keepout_left $keepout_bottom $adc_left $y1]
        lappend pieces [list $keepout_left $y2 $adc_left $keepout_top]
        if {$x1 > $keepout_left} {
            lappend pieces [list $keepout_left $y1 $x1 $y2]
        }
    } else {
        lappend pieces [lindex $ring 0]
    }
    foreach piece $pieces {
        lassign $piece x1 y1 x2 y2
        odb::dbObstruction_create $block $layer \
            [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
            [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
    }
}
# Guard beside the Metal3 opening
# A via between Metal3 and the layers on either side reaches 0.57 um east of its centre on Metal3, so a
# Metal2 or Metal4 wire on the track next to the arm put a foreign Metal3 patch 0.25 um into the opening.
# Both layers keep a 1 um band west of the arm free over the opening's span.
foreach name {Metal2 Metal4} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [expr {round(($keepout_left - 1.0) * $micron)}] [expr {round($pin_low * $micron)}] \
        [expr {round($keepout_left * $micron)}] [expr {round($pin_high * $micron)}]
}

puts [format "ADC keep-out ring: x %.2f to %.2f, y %.2f to %.2f; pins reached from y %.2f to %.2f" \
    $keepout_left $die_right $keepout_bottom $keepout_top $pin_low $pin_high]

# Analog inputs
# Each adc_vin pin sits on the east die edge over the VIN pin of the ADC that it feeds, on the same layer.
# Sign-off's extraction stops on a port pin that lies inside a macro pin, so the port pin reaches 0.5 um
# further in, within the 1.5 um slot that the ADC keeps free around its VIN pin.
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
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {[$box xMin] - round(0.5 * $micron)}] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM

        # A short fixed wire inside the two pins gives the net a segment to extract
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer FIXED
        $encoder addPoint [expr {[$box xMax] - round(0.8 * $micron)}] $y
        $encoder addPoint [expr {[$box xMax] - round(0.2 * $micron)}] $y
        $encoder end
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        puts [format "Pin %s on %s/%s at %.2f %.2f to %.2f %.2f" [$bterm getName] [$adc getName] \
            [[$iterm getMTerm] getName] [um [$pin_box xMin]] [um [$pin_box yMin]] [um [$pin_box xMax]] [um [$pin_box yMax]]]
    }
}
