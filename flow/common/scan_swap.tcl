# Scan flops in place of plain ones, after the floorplan and before the power grid
# OpenROAD's scan_replace crashes on this kit once the grid is built, so the swap is done on the database.
# The scan data pins stay open until scan_stitch.tcl chains the flops by location.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    utl::error FLW 921 "The design has no scan_en port."
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_twin $name]} {
        # The twin has two more pins, which swapMaster refuses: rebuild the instance under its own name.
        set flop [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $name]] $flop]
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr swapped
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend left "[$inst getName] ($name)"
    }
}

# The clock gates keep their latches. Any other storage cell would leave a gap in the chains.
set strays {}
foreach entry $left {
    if {![string match *slgcp* $entry]} {
        lappend strays $entry
    }
}
if {[llength $strays]} {
    utl::error FLW 922 "No scan twin for [llength $strays] storage cells, such as [lindex $strays 0]."
}
puts "Scan: $swapped flops swapped, [llength $left] clock gates left as they are."
