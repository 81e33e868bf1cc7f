# Flow checks through global placement: constraints, macros and supplies
# Each failure stops the flow with an error, so that CI fails on it.
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set faults {}

# Constraints that match nothing
# The layout constraints are read once more with the messages caught. The values are the same as those
# already loaded, so the session is unchanged.
utl::redirectStringBegin
read_sdc $::env(FLOW_CONSTRAINTS)
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
    if {[regexp {not found|does nothing|no objects} $line]} {
        lappend faults "constraints: $line"
    }
}

# Unconstrained endpoints, unclocked registers, ports without delays
# Each warning lists its ports and pins below it. Ports named in FLOW_UNTIMED_PORTS (analog pins, a
# forwarded clock) are passed over, and a warning stands if anything else is left in its list.
set untimed {}
if {[info exists ::env(FLOW_UNTIMED_PORTS)]} {
    set untimed $::env(FLOW_UNTIMED_PORTS)
}
utl::redirectStringBegin
check_setup -verbose
set messages [utl::redirectStringEnd]
set warning ""
set items {}
set passed_over 0
foreach line [concat [split $messages \n] Warning:] {
    if {[string match Warning* $line]} {
        if {$warning ne "" && ([llength $items] || !$passed_over)} {
            lappend faults "timing: $warning [lrange $items 0 4]"
        }
        set warning $line
        set items {}
        set passed_over 0
    } elseif {[string trim $line] ne ""} {
        set item [string trim $line]
        set listed 0
        foreach pattern $untimed {
            if {[string match $pattern [lindex [split $item /] 0]]} {
                set listed 1
            }
        }
        if {$listed} {
            incr passed_over
        } else {
            lappend items $item
        }
    }
}

# Macros: placed, inside the core (or the die, for those of FLOW_EDGE_MACROS), on the manufacturing grid, apart
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set area $core
    set area_name core
    if {[info exists ::env(FLOW_EDGE_MACROS)] && [[$inst getMaster] getName] in $::env(FLOW_EDGE_MACROS)} {
        set area [$block getDieArea]
        set area_name die
    }
    if {[$box xMin] < [$area xMin] || [$box yMin] < [$area yMin] || [$box xMax] > [$area xMax] || [$box yMax] > [$area yMax]} {
        lappend faults "macro $name lies outside the $area_name"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid at ($x, $y)"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

foreach fault $faults {
    puts "Flow check: $fault"
}
if {[llength $faults]} {
    utl::error FLW 951 "[llength $faults] flow checks failed."
}
puts "Flow checks: constraints, [llength $macros] macros"

# Supplies
source [file join [file dirname [info script]] check_supply.tcl]
