# Spare clusters on a staggered grid, placed and fixed before global placement
# The sites follow from the floorplan alone: scripts/spare_sites.py lays a grid of pitch SPARE_GRID_PITCH over
# the area where a cluster may stand (rows outside the macro halos, the ADC keep-out, the PEs' channels and
# margins and hard blockages), so that every point of it lies within SPARE_REACH of a cluster centre. The
# parts of the rows outside that area that lie beyond SPARE_REGISTER_REACH of every centre get soft
# placement blockages: global placement keeps every cell out of them, while repair buffers may still go
# there, so no register can land beyond reach whatever timing asks of the placement.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [[$block getTech] getDbUnitsPerMicron]
set spare_scripts [file normalize [file join [file dirname [info script]] .. .. scripts]]
set spare_work [file join $::env(RESULTS_DIR) spares]
file mkdir $spare_work

proc spare_um {value} {
    expr {$value / double([[[ord::get_db_block] getTech] getDbUnitsPerMicron])}
}

proc spare_box {inst} {
    set box [$inst getBBox]
    list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]
}

# Forbidden regions
# Macros with the floorplan's halo (SPARE_HALO), the ADC keep-out, the gaps of up to SPARE_CHANNEL_MAX
# between a PE and its neighbour or the die edge, fixed cells and hard placement blockages.
lassign $::env(SPARE_HALO) halo_x halo_y
set keepout $::env(SPARE_ADC_KEEPOUT)
set channel_max $::env(SPARE_CHANNEL_MAX)
set die [$block getDieArea]
set die_box [list [spare_um [$die xMin]] [spare_um [$die yMin]] [spare_um [$die xMax]] [spare_um [$die yMax]]]
set forbidden {}
set pes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        if {[$inst isFixed]} {
            lappend forbidden [spare_box $inst]
        }
        continue
    }
    lassign [spare_box $inst] x0 y0 x1 y1
    lappend forbidden [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    if {[string match adc_* [$master getName]]} {
        lappend forbidden [list [expr {$x0 - $keepout}] [expr {$y0 - $keepout}] [expr {$x1 + $keepout}] [expr {$y1 + $keepout}]]
    }
    if {[$master getName] eq "lullaby_pe"} {
        lappend pes [list $x0 $y0 $x1 $y1]
    }
}
foreach pe $pes {
    lassign $pe x0 y0 x1 y1
    set west [lindex $die_box 0]
    set east [lindex $die_box 2]
    foreach other $pes {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy0 < $y1 && $y0 < $oy1} {
            if {$ox1 <= $x0 && $ox1 > $west} { set west $ox1 }
            if {$ox0 >= $x1 && $ox0 < $east} { set east $ox0 }
        }
    }
    if {$x0 - $west <= $channel_max} {
        lappend forbidden [list $west $y0 $x0 $y1]
    }
    if {$east - $x1 <= $channel_max} {
        lappend forbidden [list $x1 $y0 $east $y1]
    }
}
set blocked {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        set region [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
        lappend forbidden $region
        lappend blocked $region
    }
}
# With SPARE_ADC_COLUMN = 1 the whole height of the strip beside the ADC column is kept free too, so that
# no cluster lands in the gaps that carry the wires past the column (the compact outline).
if {[info exists ::env(SPARE_ADC_COLUMN)] && $::env(SPARE_ADC_COLUMN)} {
    foreach inst [$block getInsts] {
        if {[string match adc_* [[$inst getMaster] getName]]} {
            lassign [spare_box $inst] adc_x0 adc_y0 adc_x1 adc_y1
        }
    }
    set strip_bottom [lindex $die_box 1]
    set strip_top [lindex $die_box 3]
    foreach pe $pes {
        lassign $pe x0 y0 x1 y1
        if {$y1 <= $adc_y0 && $y1 > $strip_bottom} { set strip_bottom $y1 }
        if {$y0 >= $adc_y1 && $y0 < $strip_top} { set strip_top $y0 }
    }
    lappend forbidden [list [expr {$adc_x0 - $keepout}] $strip_bottom [lindex $die_box 2] $strip_top]
}

# Rows
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [format {[%.3f, %.3f, %.3f, %.3f]} [spare_um [$box xMin]] [spare_um [$box yMin]] \
        [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

# The cluster, row by row from the bottom
# Each row holds cells of about the same width, 25 um, so the cluster is a compact block of three rows.
set cluster_rows {
    {flop_0 sg13g2_sdfrbp_1 tielo_0 sg13g2_tielo nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1}
    {flop_1 sg13g2_sdfrbp_1 tiehi_0 sg13g2_tiehi nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1}
    {tielo_1 sg13g2_tielo inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 mux2 sg13g2_mux2_1 a21oi sg13g2_a21oi_1
     o21ai sg13g2_o21ai_1 buf sg13g2_buf_4 delay sg13g2_dlygate4sd3_1 tiehi_1 sg13g2_tiehi}
}
set cluster_width 0
foreach cells $cluster_rows {
    set width 0
    foreach {name master_name} $cells {
        set width [expr {$width + [spare_um [[$db findMaster $master_name] getWidth]]}]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}

# Nets that every spare flop joins
# The ungated clk net, the core's synchronized reset (the root that most clk registers' reset pins reach
# through buffers) and scan_en. The scan data pins stay open for the stitch after global placement.
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
proc reset_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
set roots {}
foreach iterm [$clock_net getITerms] {
    set reset_pin [[$iterm getInst] findITerm RESET_B]
    if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"} {
        dict incr roots [[reset_root [$reset_pin getNet]] getName]
    }
}
set reset_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]
set reset_net [$block findNet $reset_name]
puts "Spares: flops on clock [$clock_net getName], reset $reset_name, scan enable [$enable_net getName]"

# Inputs on the ties: NAND2, O21AI, the MUX2's select and the buffer high, the rest low. The 14 low and 9 high
# inputs are shared by two cells each, so that no tie drives more than the kit's fanout limit of 8.
set ties {
    tielo_0 L_LO low_0 {flop_0 {D} flop_1 {D} nor2_0 {A B} nor2_1 {A B} inv_0 {A}}
    tielo_1 L_LO low_1 {inv_1 {A} a21oi {A1 A2 B1} mux2 {A0 A1} delay {A}}
    tiehi_0 L_HI high_0 {nand2_0 {A B} nand2_1 {A B} buf {A}}
    tiehi_1 L_HI high_1 {o21ai {A1 A2 B1} mux2 {S}}
}

# Plan: sites on the grid and the boxes kept free of registers
set first_row [[lindex [$block getRows] 0] getBBox]
set row_height [spare_um [expr {[$first_row yMax] - [$first_row yMin]}]]
set plan [open [file join $spare_work plan.json] w]
puts $plan "{\"reach\": $::env(SPARE_REACH), \"grid_pitch\": $::env(SPARE_GRID_PITCH), \"grid_reach\": $::env(SPARE_GRID_REACH),"
puts $plan " \"register_reach\": $::env(SPARE_REGISTER_REACH), \"step\": 4.8, \"sample_step\": 9.6, \"exclusion_column\": 9.6,"
puts $plan " \"cluster_width\": $cluster_width, \"cluster_rows\": [llength $cluster_rows], \"row_height\": $row_height,"
puts $plan " \"rows\": \[[join $rows {, }]\],"
puts $plan " \"blocked\": \[[join [lmap region $blocked {format {[%s]} [join $region {, }]}] {, }]\],"
puts $plan " \"forbidden\": \[[join [lmap region $forbidden {format {[%s]} [join $region {, }]}] {, }]\]}"
close $plan
exec python3 [file join $spare_scripts spare_sites.py] [file join $spare_work plan.json] \
    --out [file join $spare_work sites.txt] --excluded [file join $spare_work excluded.txt] >@ stdout

set count 0
set sites [open [file join $spare_work sites.txt]]
while {[gets $sites line] >= 0} {
    lassign $line left bottom kind
    set prefix [format spare_%02d $count]
    set cells {}
    set row_index 0
    foreach row_cells $cluster_rows {
        set y [expr {round(($bottom + $row_index * $row_height) * $micron)}]
        set x [expr {round($left * $micron)}]
        set orient R0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} {
                set orient [$row getOrient]
            }
        }
        foreach {name master_name} $row_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            dict set cells $name $inst
            set x [expr {$x + [[$inst getMaster] getWidth]}]
        }
        incr row_index
    }

    set tie_nets {}
    foreach {tie output net_name loads} $ties {
        set net [odb::dbNet_create $block ${prefix}_$net_name]
        [[dict get $cells $tie] findITerm $output] connect $net
        foreach {name pins} $loads {
            foreach pin $pins {
                [[dict get $cells $name] findITerm $pin] connect $net
            }
        }
        lappend tie_nets $net
    }
    foreach name {flop_0 flop_1} {
        set flop [dict get $cells $name]
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm RESET_B] connect $reset_net
        [$flop findITerm SCE] connect $enable_net
    }

    # Held from repair and buffering. The flops stay free until the stitch has chained them (post_place.tcl).
    dict for {name inst} $cells {
        if {![string match flop_* $name]} {
            $inst setDoNotTouch true
        }
    }
    foreach net $tie_nets {
        $net setDoNotTouch true
    }
    puts [format "Spares: %s at (%.2f, %.2f) um (%s)" $prefix $left $bottom $kind]
    incr count
}
close $sites

# Soft blockages where registers would lie beyond reach
set excluded [open [file join $spare_work excluded.txt]]
set boxes 0
while {[gets $excluded line] >= 0} {
    create_blockage -region $line -soft
    incr boxes
}
close $excluded
global_connect
set cell_count [expr {[tcl::mathop::+ {*}[lmap cells $cluster_rows {llength $cells}]] / 2}]
puts "Spares: $count clusters of $cell_count cells, $boxes soft blockages keep registers within reach"
