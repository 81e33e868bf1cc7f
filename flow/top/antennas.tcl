# Antenna diodes at the PE boundary, before global routing
# The PE abstract carries no antenna areas, so the router cannot see the gates behind a PE input or the
# long wires that a PE output drives into the top's gates. An sg13g2_antennanp goes beside each PE input
# pin and beside each top cell input that a PE output drives. PE to PE links get the diode at the
# receiving PE only.
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {net x y name} {
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block $::diode_master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # The reset tree's nets are dont_touch, and a diode changes nothing that they carry
    set held [$net isDoNotTouch]
    $net setDoNotTouch false
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
}

set at_pe_inputs 0
set at_gates 0
foreach pe [$block getInsts] {
    if {[[$pe getMaster] getName] ne "lullaby_pe"} {
        continue
    }
    set box [$pe getBBox]
    foreach iterm [$pe getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pin_name [[$iterm getMTerm] getName]

        # Beside the pin, just outside the PE edge that it sits on; a PE in R180 has its north pins on its
        # south side
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set step [expr {2 * $micron}]
            if {$y >= [$box yMax] - $step} {
                set y [expr {[$box yMax] + $step}]
            } elseif {$x <= [$box xMin] + $step} {
                set x [expr {[$box xMin] - $step}]
            } elseif {$x >= [$box xMax] - $step} {
                set x [expr {[$box xMax] + $step}]
            } elseif {$y <= [$box yMin] + $step} {
                set y [expr {[$box yMin] - $step}]
            }
            add_diode $net $x $y "antenna_[$pe getName]_[string map {[ _ ] {}} $pin_name]"
            incr at_pe_inputs
            continue
        }

        # Beside each top cell that the output drives
        set index 0
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            add_diode $net $x $y "antenna_[$pe getName]_[string map {[ _ ] {}} $pin_name]_[incr index]"
            incr at_gates
        }
    }
}
puts "Antenna diodes: $at_pe_inputs at PE inputs, $at_gates at top cells driven by PE outputs"

global_connect
detailed_placement
check_placement
