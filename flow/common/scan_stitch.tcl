# Scan chains by location, after the first global placement
# The flops are split into as many bands from south to north as there are scan_in ports, with equal
# counts. Each band is walked from west to east in columns, up one column and down the next, so that a
# chain enters at its west pin and leaves at its east pin with short hops. Chain k ends at scan_out[k],
# or at the k-th pin of SCAN_CHAIN_TAILS (INSTANCE/PIN) where a level hands its chains on to a block.
# No flop that matches SCAN_NOT_LAST ends a chain, and none that matches SCAN_NOT_FIRST starts one. With
# SCAN_EAST_TO_WEST = 1 the columns are walked from east to west, for a level whose chains end at a block
# on its west side.
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set column_width 20.0

proc chain_port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 931 "The design has no port $name."
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The net that the first flop's scan input joins: past the port's input buffer if it has one.
proc chain_head {name} {
    set net [chain_port_net $name]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match *buf* [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    return [$out getNet]
                }
            }
        }
    }
    return $net
}

# The pin that the last flop must drive: the port, or the input of the port's output buffer. The RTL
# ties each scan output low, and that tie cell is removed.
proc chain_tail {name} {
    set block [ord::get_db_block]
    set net [chain_port_net $name]
    set sink [$block findBTerm $name]
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *buf* $master]} {
            set sink [$inst findITerm A]
            set net [$sink getNet]
            continue
        }
        if {[string match *tie* $master]} {
            $sink disconnect
            if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
            }
            break
        }
        utl::error FLW 932 "$name is driven by [$inst getName] ($master), not by a tie cell."
    }
    return $sink
}

# A block's scan input as the tail: freed from whatever drove it, a tie cell being removed
proc pin_tail {spec} {
    set block [ord::get_db_block]
    set split [string last / $spec]
    set inst [$block findInst [string range $spec 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        utl::error FLW 934 "No instance for the chain tail $spec."
    }
    set sink [$inst findITerm [string range $spec [expr {$split + 1}] end]]
    if {$sink eq "NULL"} {
        utl::error FLW 935 "No pin for the chain tail $spec."
    }
    set net [$sink getNet]
    if {$net ne "NULL"} {
        $sink disconnect
        set rest [$net getITerms]
        if {[llength $rest] == 1 && [string match *tie* [[[[lindex $rest 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $rest 0] getInst]
            odb::dbNet_destroy $net
        }
    }
    return $sink
}

proc flop_output {inst} {
    set block [ord::get_db_block]
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
        set box [$inst getBBox]
        lappend flops [list $inst \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
}
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match {scan_in*} [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
set chains [llength $inputs]
if {$chains == 0 || [llength $flops] < $chains} {
    utl::error FLW 933 "[llength $flops] open scan flops for $chains chains."
}

# Bands of equal count, south to north
set by_height [lsort -real -index 2 $flops]
set count [llength $by_height]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $by_height $first $last]

    # Columns west to east, alternately up and down
    set order {}
    foreach flop $band {
        set column [expr {int(floor([lindex $flop 1] / $column_width))}]
        if {[info exists ::env(SCAN_EAST_TO_WEST)] && $::env(SCAN_EAST_TO_WEST)} {
            set column [expr {-$column}]
        }
        set height [lindex $flop 2]
        if {$column % 2} {
            set height [expr {-$height}]
        }
        lappend order [list [lindex $flop 0] $column $height]
    }
    set order [lsort -integer -index 1 [lsort -real -index 2 $order]]
    if {[info exists ::env(SCAN_NOT_LAST)]} {
        set last [llength $order]
        set allowed 0
        while {!$allowed && [incr last -1] >= 0} {
            set name [[lindex $order $last 0] getName]
            set allowed 1
            foreach pattern $::env(SCAN_NOT_LAST) {
                if {[string match $pattern $name]} {
                    set allowed 0
                }
            }
        }
        if {$last < 0} {
            utl::error FLW 936 "Every flop of chain $chain matches SCAN_NOT_LAST."
        }
        set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    }

    if {[info exists ::env(SCAN_NOT_FIRST)]} {
        set first -1
        set allowed 0
        while {!$allowed && [incr first] < [llength $order]} {
            set name [string map {\\ {}} [[lindex $order $first 0] getName]]
            set allowed 1
            foreach pattern $::env(SCAN_NOT_FIRST) {
                if {[string match $pattern $name]} {
                    set allowed 0
                }
            }
        }
        if {$first >= [llength $order]} {
            utl::error FLW 937 "Every flop of chain $chain matches SCAN_NOT_FIRST."
        }
        set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
    }

    set previous [chain_head [lindex $inputs $chain]]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SCD] connect $previous
        set previous [flop_output $inst]
    }
    if {[info exists ::env(SCAN_CHAIN_TAILS)]} {
        set output [lindex $::env(SCAN_CHAIN_TAILS) $chain]
        [pin_tail $output] connect $previous
    } else {
        set output [string map {scan_in scan_out} [lindex $inputs $chain]]
        [chain_tail $output] connect $previous
    }
    puts [format "Scan chain %d: %s to %s, %d flops" $chain [lindex $inputs $chain] $output [llength $order]]
}
