# Power grid of the compact outline for VDD and VSS
set block [ord::get_db_block]
set tech [$block getTech]
set micron [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {value} {
    expr {$value / double([[[ord::get_db_block] getTech] getDbUnitsPerMicron])}
}

# Instances of a master, south row first, each row from west to east
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] $inst]
        }
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $found]] {lindex $entry 2}]
}

set adc [lindex [instances_of adc_4ch12] 0]
set adc_box [$adc getBBox]
set adc_name [$adc getName]
if {[$adc getOrient] ne "R270"} {
    utl::error FLW 978 "The ADC stands in [$adc getOrient], the grid expects R270."
}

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

# The ADC's own supply bars
# In R270 its TopMetal1 VDD and VSS pins are bars running west to east, 10 um high: a VSS bar and a VDD
# bar 10 um above it, three such pairs 120 um apart. The view's x becomes the height above the ADC's
# south side, counted down from the top.
set view_width [um [[$adc getMaster] getWidth]]
set bars {}
foreach name {VSS VDD} {
    foreach mpin [[[$adc getMaster] findMTerm $name] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set low [expr {[um [$adc_box yMin]] + $view_width - [um [$shape xMax]]}]
            set high [expr {[um [$adc_box yMin]] + $view_width - [um [$shape xMin]]}]
            lappend bars [list $low $high $name]
        }
    }
}
set bars [lsort -real -index 0 $bars]
set first [lindex $bars 0]
set second [lindex $bars 1]
set bar_width [expr {[lindex $first 1] - [lindex $first 0]}]
set pair_spacing [expr {[lindex $second 0] - [lindex $first 1]}]
set pair_pitch [expr {[lindex [lindex $bars 2] 0] - [lindex $first 0]}]
if {[lindex $first 2] ne "VSS" || [lindex $second 2] ne "VDD" || [llength $bars] != 6} {
    utl::error FLW 979 "Unexpected ADC supply bars: $bars"
}

# TopMetal1 pitch from the PE columns
# A VDD and VSS pair lies in the middle of the channel between the PE columns, and the pitch divides the
# column pitch, so the pattern repeats over both columns and lands in the west and east channels as well.
# Stripes that would cross a PE are cut at its obstruction.
set pes [instances_of lullaby_pe]
set first_box [[lindex $pes 0] getBBox]
set second_box [[lindex $pes 1] getBBox]
set pe_pitch [um [expr {[$second_box xMin] - [$first_box xMin]}]]
set channel_middle [um [expr {([$first_box xMax] + [$second_box xMin]) / 2}]]
set tm1_width 2.2
set tm1_spacing 10.0
set tm1_pitch [expr {$pe_pitch / round($pe_pitch / 80.0)}]
set tm1_offset [expr {fmod($channel_middle - $tm1_width - $tm1_spacing / 2 - [um [$core xMin]], $tm1_pitch)}]
puts [format "TopMetal1 stripes: pitch %.3f um, offset %.3f um" $tm1_pitch $tm1_offset]

# TopMetal2 pitch from the ADC
# The stripes have the ADC bars' width, spacing and pitch and lie on them, VSS first as pdngen lays a pair,
# so three pairs join the ADC's digital supply and every other pair clears the keep-out ring: with a 40 um
# ring and pairs 120 um apart, the pairs next to the ADC lie 5 um outside the ring's north and south arms.
# pdngen counts the offset to a stripe's centre from the core's south edge.
set tm2_offset [expr {fmod(([lindex $first 0] + [lindex $first 1]) / 2.0 - [um [$core yMin]], $pair_pitch)}]
puts [format "TopMetal2 stripes: width %.2f, spacing %.2f, pitch %.2f um, offset %.3f um" \
    $bar_width $pair_spacing $pair_pitch $tm2_offset]

# Core grid
# TopMetal2 stripes cross the whole die and are the top's supply pins at the west and east edges. They
# cross the PEs' TopMetal1 supply pins and the stripes of the top's own logic.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $tm1_width -spacing $tm1_spacing -pitch $tm1_pitch -offset $tm1_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $bar_width -spacing $pair_spacing -pitch $pair_pitch \
    -offset $tm2_offset -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PEs, in both orientations
# Their TopMetal1 stripes are their supply pins, joined to the TopMetal2 stripes by vias alone.
define_pdn_grid -name pe -macro -cells {lullaby_pe} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid pe -layers {TopMetal1 TopMetal2}

# Staging SRAMs
# Metal5 straps cross their Metal4 supply pins and meet the TopMetal1 stripes above.
define_pdn_grid -name stage -macro -cells {RM_IHPSG13_2P_.*} -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} \
    -grid_over_boundary
add_pdn_stripe -grid stage -layer Metal5 -width 2.0 -spacing 6.0 -pitch 38.0 -offset 10.0
add_pdn_connect -grid stage -layers {Metal4 Metal5}
add_pdn_connect -grid stage -layers {Metal5 TopMetal1}

# ADC digital supply
# The TopMetal2 stripes over the ADC's bars join its TopMetal1 VDD and VSS pins.
define_pdn_grid -name adc -macro -cells {adc_4ch12} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid adc -layers {TopMetal1 TopMetal2}
