# lullaby_top_1k power grid for VDD and VSS
set block [ord::get_db_block]
set tech [$block getTech]
set micron [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
    expr {$value / double([[[ord::get_db_block] getTech] getDbUnitsPerMicron])}
}

proc dbu {value} {
    expr {round($value * [[[ord::get_db_block] getTech] getDbUnitsPerMicron])}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [[$inst getBBox] xMin] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set adc [lindex [instances_of adc_4ch12] 0]
set adc_box [$adc getBBox]
set adc_name [$adc getName]

# Supply nets
# The kit's SRAMs name their supplies VDD!, VDDARRAY! and VSS!. AVDD and AVSS reach the ADC alone.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net AVDD -inst_pattern "^[string map {[ \\[ ] \\]} $adc_name]\$" -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern "^[string map {[ \\[ ] \\]} $adc_name]\$" -pin_pattern {^AVSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal2 around the ADC
# Two TopMetal2 obstructions hold the VDD and VSS stripes back while the grid is built: one over the
# south arm of the keep-out, and one from just below the ADC's AVDD and AVSS pins to the north edge,
# where analog.tcl draws the analog straps. Stripes at the height of the ADC's own VDD and VSS pins
# still cross the west arm of the keep-out and land on them. Those are the ADC's supply connections,
# and they join it to the rest of the grid. analog.tcl removes both obstructions.
set keepout_left [$adc_box xMin]
set keepout_bottom [$adc_box yMin]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    set keepout_left [expr {min($keepout_left, [$box xMin])}]
    set keepout_bottom [expr {min($keepout_bottom, [$box yMin])}]
}
set analog_bottom [$adc_box yMax]
foreach name {AVDD AVSS} {
    set analog_bottom [expr {min($analog_bottom, [[[$adc findITerm $name] getBBox] yMin])}]
}
puts [format "ADC keep-out from x %.2f, y %.2f" [um $keepout_left] [um $keepout_bottom]]
set topmetal2 [$tech findLayer TopMetal2]
odb::dbObstruction_create $block $topmetal2 $keepout_left $keepout_bottom [$die xMax] [$adc_box yMin]
odb::dbObstruction_create $block $topmetal2 $keepout_left [expr {$analog_bottom - [dbu 4.0]}] [$die xMax] [$die yMax]

# TopMetal1 pitch from the PE row
# A VDD and VSS pair lies in the middle of every channel between PEs, and the pitch divides the PE pitch,
# so the pattern repeats in every channel and also lands in the west and east margins. Stripes that
# would cross a PE are cut at its obstruction.
set pes [instances_of lullaby_pe_1k]
set first_box [[lindex $pes 0] getBBox]
set second_box [[lindex $pes 1] getBBox]
set pe_pitch [um [expr {[$second_box xMin] - [$first_box xMin]}]]
set channel_middle [um [expr {([$first_box xMax] + [$second_box xMin]) / 2}]]
set tm1_width 2.2
set tm1_spacing 10.0
# The divisor nearest an 80 um pitch whose pitch lies on the manufacturing grid, or else the nearest one
# rounded to that grid
set grid [expr {[$tech getManufacturingGrid] / double($micron)}]
set divisors [lsort -command {apply {{a b} {
    upvar pe_pitch pitch
    expr {abs($pitch / $a - 80.0) < abs($pitch / $b - 80.0) ? -1 : 1}
}}} {8 9 10 11 12 13 14 15 16}]
set tm1_pitch ""
foreach divisor $divisors {
    set pitch [expr {$pe_pitch / $divisor}]
    if {abs($pitch / $grid - round($pitch / $grid)) < 1e-6} {
        set tm1_pitch $pitch
        break
    }
}
if {$tm1_pitch eq ""} {
    set tm1_pitch [expr {round($pe_pitch / [lindex $divisors 0] / $grid) * $grid}]
}
set tm1_offset [expr {fmod($channel_middle - $tm1_width - $tm1_spacing / 2 - [um [$core xMin]], $tm1_pitch)}]
puts [format "TopMetal1 stripes: pitch %.3f um, offset %.3f um" $tm1_pitch $tm1_offset]

# Core grid
# TopMetal2 stripes of 12 um every 100 um cross the whole die and are the top's supply pins at the west
# and east edges. They cross the PEs' TopMetal1 supply pins and the stripes of the top's own logic.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 12.0 -spacing 38.0 -pitch 100.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PEs
# Their TopMetal1 stripes are their supply pins, joined to the TopMetal2 stripes by vias alone.
define_pdn_grid -name pe -macro -cells {lullaby_pe_1k} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid pe -layers {TopMetal1 TopMetal2}

# Staging SRAMs
# Metal5 straps cross their Metal4 supply pins and meet the TopMetal1 stripes above.
define_pdn_grid -name stage -macro -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
    -grid_over_boundary
add_pdn_stripe -grid stage -layer Metal5 -width 2.0 -spacing 6.0 -pitch 38.0 -offset 10.0
add_pdn_connect -grid stage -layers {Metal4 Metal5}
add_pdn_connect -grid stage -layers {Metal5 TopMetal1}

# ADC digital supply
# The TopMetal2 stripes over the ADC join its TopMetal1 VDD and VSS pins.
define_pdn_grid -name adc -macro -cells {adc_4ch12} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid adc -layers {TopMetal1 TopMetal2}
