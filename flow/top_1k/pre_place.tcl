# Before global placement: the analog inputs held as plain wires, then the spare clusters
source [file join [file dirname [info script]] .. top analog_inputs.tcl]
if {!$::env(SPARE_CLUSTERS)} {
    return
}

# PE channels and margins
# The spare planner finds the gaps beside the PEs by the base PE's cell name. Here the same gaps beside
# lullaby_pe_1k (up to SPARE_CHANNEL_MAX wide, to a neighbour or the die edge) stand as hard placement
# blockages while it plans, which it keeps clusters out of as it keeps them out of the base's gaps. They then
# become soft blockages, so that global placement puts no register there, beyond every cluster's reach, while
# repair buffers and the antenna diodes at the PE pins may still go there.
set block [ord::get_db_block]
set die [$block getDieArea]
set channel_max [expr {round($::env(SPARE_CHANNEL_MAX) * [[$block getTech] getDbUnitsPerMicron])}]
set pe_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lullaby_pe_1k"} {
        lappend pe_boxes [$inst getBBox]
    }
}
set gaps {}
foreach box $pe_boxes {
    set west [$die xMin]
    set east [$die xMax]
    foreach other $pe_boxes {
        if {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
            if {[$other xMax] <= [$box xMin] && [$other xMax] > $west} {
                set west [$other xMax]
            }
            if {[$other xMin] >= [$box xMax] && [$other xMin] < $east} {
                set east [$other xMin]
            }
        }
    }
    if {[$box xMin] - $west <= $channel_max} {
        lappend gaps [odb::dbBlockage_create $block $west [$box yMin] [$box xMin] [$box yMax]]
    }
    if {$east - [$box xMax] <= $channel_max} {
        lappend gaps [odb::dbBlockage_create $block [$box xMax] [$box yMin] $east [$box yMax]]
    }
}
puts "Spares: [llength $gaps] gaps beside the PEs held while the clusters are planned"

source [file join [file dirname [info script]] .. common spares.tcl]

foreach gap $gaps {
    set box [$gap getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $gap
    [odb::dbBlockage_create $block {*}$corners] setSoft
}
