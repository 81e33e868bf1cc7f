# Supply check: every supply pin on a net of its kind, and each supply net one connected grid
# Cells that the flow has added since the power grid get their supply pins here first.
global_connect

set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    utl::error FLW 941 "[llength $open] supply pins are on no supply net of their kind, such as [lindex $open 0]."
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        check_power_grid -net [$net getName] -floorplanning
    }
}
