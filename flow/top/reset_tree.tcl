# Core reset: the synchronizer placed for its loads, then a buffer tree sized for timing
# The synchronizer sits on a top leaf of the clock tree, about 1.6 ns after the PE clock pins, and the PE's
# rst_n pin needs 1.1 ns of setup, so the distribution has about 5 ns. Left to slew repair it became a chain
# of 24 buffers across the die (4.5 ns). Here the synchronizer stands where its farthest load is nearest,
# and every load hangs on a tree of at most RESET_TREE_FANOUT pins a net, built after global placement and
# kept whole by dont_touch. Its instances are reset_buf_LEVEL_N and its nets reset_net_LEVEL_N, level 1 at
# the loads.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [[$block getTech] getDbUnitsPerMicron]
set fanout $::env(RESET_TREE_FANOUT)
set leaf_master [$db findMaster $::env(RESET_TREE_LEAF_CELL)]
set trunk_master [$db findMaster $::env(RESET_TREE_TRUNK_CELL)]

proc reset_error {message} {
    utl::error FLW 971 "Reset tree: $message"
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# Root: the net that most clk registers' reset pins reach through buffers
proc reset_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer $driver]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}
set roots {}
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set reset_pin [[$iterm getInst] findITerm RESET_B]
    if {$reset_pin ne "NULL" && [$reset_pin getNet] ne "NULL"} {
        dict incr roots [[reset_root [$reset_pin getNet]] getName]
    }
}
set root [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]]

# Synchronizer: the bypass mux that drives the root, the second stage behind it and the first behind that
set bypass [driver_of $root]
if {$bypass eq "" || ![string match sg13g2_mux2_* [[$bypass getMaster] getName]]} {
    reset_error "the root [$root getName] is not driven by the test-mode bypass mux"
}
set second ""
foreach pin {A0 A1} {
    set source [driver_of [[$bypass findITerm $pin] getNet]]
    if {$source ne "" && [[$source getMaster] isSequential]} {
        set second $source
    }
}
if {$second eq ""} {
    reset_error "no synchronizer register drives [$bypass getName]"
}
set first [driver_of [[$second findITerm D] getNet]]
if {$first eq "" || ![[$first getMaster] isSequential]} {
    reset_error "no first stage drives [$second getName]"
}

# Loads through the buffers that synthesis and placement left
set sinks {}
set old_buffers {}
set nets [list $root]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    if {[$iterm getNet] ne $root} {
        $iterm disconnect
        $iterm connect $root
    }
}
foreach inst $old_buffers {
    set out [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}
puts "Reset tree: [llength $sinks] loads on [$root getName], [llength $old_buffers] buffers removed"

# Synchronizer place: the point whose largest Manhattan distance to a load is least, on the nearest row
set u_low 1e18
set u_high -1e18
set v_low 1e18
set v_high -1e18
foreach iterm $sinks {
    lassign [pin_point $iterm] x y
    set u_low [expr {min($u_low, $x + $y)}]
    set u_high [expr {max($u_high, $x + $y)}]
    set v_low [expr {min($v_low, $x - $y)}]
    set v_high [expr {max($v_high, $x - $y)}]
}
set aim_x [expr {(($u_low + $u_high) / 2 + ($v_low + $v_high) / 2) / 2}]
set aim_y [expr {(($u_low + $u_high) / 2 - ($v_low + $v_high) / 2) / 2}]
set best ""
foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {max([$box xMin], min([$box xMax] - 40 * $micron, $aim_x))}]
    set distance [expr {abs($x - $aim_x) + abs([$box yMin] - $aim_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x [$box yMin]]
    }
}
lassign $best distance place_x place_y
set x $place_x
foreach inst [list $first $second $bypass] {
    $inst setLocation [expr {round($x)}] $place_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
}
set trunk_x $x
puts [format "Reset tree: synchronizer %s at (%.1f, %.1f) um, %.1f um from the centre of its loads" \
    [$second getName] [expr {$place_x / $micron}] [expr {$place_y / double($micron)}] [expr {$distance / $micron}]]

# Groups of loads: the points are split across the longer side of their box until each group has at most
# fanout of them, so every net of the tree spans a compact area
proc partition {points groups} {
    if {$groups <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $points]
    set first_groups [expr {$groups / 2}]
    set count [expr {int(ceil(double([llength $sorted]) * $first_groups / $groups))}]
    concat [partition [lrange $sorted 0 [expr {$count - 1}]] $first_groups] \
        [partition [lrange $sorted $count end] [expr {$groups - $first_groups}]]
}

# Tree, from the loads up: each group gets a buffer at the middle of its pins, leaves of the leaf cell and
# every level above of the trunk cell, until one trunk buffer beside the synchronizer drives the top level.
# Each PE pin has a leaf of its own, because the antenna diode beside it joins its net before routing.
set points {}
set block_pins {}
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend block_pins [list [list $iterm {*}[pin_point $iterm]]]
    } else {
        lappend points [list $iterm {*}[pin_point $iterm]]
    }
}
set level 0
set created {}
while 1 {
    incr level
    set top [expr {[llength $points] <= $fanout && $level > 1}]
    if {$top} {
        set groups [list $points]
    } else {
        set groups [partition $points [expr {int(ceil([llength $points] / double($fanout)))}]]
    }
    if {$level == 1} {
        set groups [concat $groups $block_pins]
    }
    set master [expr {$level == 1 ? $leaf_master : $trunk_master}]
    set next {}
    set index 0
    foreach group $groups {
        set inst [odb::dbInst_create $block $master [format reset_buf_%d_%d $level $index]]
        set net [odb::dbNet_create $block [format reset_net_%d_%d $level $index]]
        if {$top} {
            set x [expr {round($trunk_x)}]
            set y $place_y
        } else {
            set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm X] connect $net
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm A] connect $root
        lappend next [list [$inst findITerm A] $x $y]
        lappend created $inst $net
        incr index
    }
    puts "Reset tree: level $level, [llength $groups] [$master getName] driving\
        [tcl::mathop::+ {*}[lmap group $groups {llength $group}]] pins"
    if {$top} {
        break
    }
    set points $next
}

# Buffers and nets held, so that repair neither splits the groups nor strings its own buffers on them again
foreach {inst net} $created {
    $inst setDoNotTouch true
    $net setDoNotTouch true
}
global_connect
puts "Reset tree: [expr {[llength $created] / 2}] buffers in $level levels"
