# ECO 2 on a routed top: STATUS bit 5 RES_HELD in metal alone
# The bit is a spare flop of the base layout, already on the ungated clk tree, the core reset and a scan
# chain. Only its D net and new loads of its Q net change. Its next value is
#   ~stream_clear & (held | (res_valid & ~res_ready))
# from an inverter, an A21OI and a NOR2, and the STATUS read leg adds
#   target_data[5] next = old | (status_read & held)
# from an inverter and two NAND2s, where status_read is the net that already selects STATUS into bits 0 to 4
# and 8 to 11 (found by scripts/eco_taps.py, ECO_TAPS). Every spare is taken from the clusters by query,
# the nearest to target_data[5] first. No cell is added, removed, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco2_start.odb 6_0_eco2_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]

proc eco_error {message} {
    utl::error FLW 995 "ECO2: $message"
}

# Names are matched without the escapes that the database keeps before brackets
proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        eco_error "$pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        eco_error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets that the change reads
set target [find_one {u_regs.target_data\[5\]*}]
set old_data [pin_net $target D]
set valid [pin_net [find_one {u_result.res_valid*}] Q]
set clear [pin_net [find_one {u_broadcast.stream_clear*}] Q]
set ready_port [$block findBTerm res_ready]
set ready [$ready_port getNet]
set loads [$ready getITerms]
if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set ready [pin_net [[lindex $loads 0] getInst] X]
}
set taps [open $::env(ECO_TAPS)]
set status_read ""
while {[gets $taps line] >= 0} {
    if {[lindex $line 0] eq "tap"} {
        if {[lindex $line 2] ne "true"} {
            eco_error "the STATUS select is found only as its complement"
        }
        set status_read [$block findNet [lindex $line 1]]
    }
}
close $taps
if {$status_read eq "" || $status_read eq "NULL"} {
    eco_error "no STATUS select net in $::env(ECO_TAPS)"
}
puts "ECO2: reads res_valid [$valid getName], res_ready [$ready getName], stream_clear [$clear getName]"
puts "ECO2: STATUS select [$status_read getName], target_data\[5\] D [$old_data getName]"

# Spares
# The set side (flop, inverter, A21OI, NOR2) is taken from the cluster nearest res_valid, which sits by the
# res_ready port, and the read leg from the cluster nearest target_data[5], nearest first in each case.
set used {}
proc take_spare {master_name point what} {
    global used micron
    lassign $point x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master_name
            || [lsearch -exact $used [$inst getName]] >= 0} {
            continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        eco_error "no spare $master_name left"
    }
    set inst [lindex $best 1]
    lappend used [$inst getName]
    puts [format "ECO2: %s taken, %.1f um from %s" [$inst getName] [expr {[lindex $best 0] / double($micron)}] $what]
    return $inst
}

set set_point [centre [find_one {u_result.res_valid*}]]
set read_point [centre $target]
set flop [take_spare sg13g2_sdfrbp_1 $set_point res_valid]
set ready_inverter [take_spare sg13g2_inv_2 $set_point res_valid]
set hold_off [take_spare sg13g2_a21oi_1 $set_point res_valid]
set next_gate [take_spare sg13g2_nor2_1 $set_point res_valid]
set data_inverter [take_spare sg13g2_inv_2 $read_point target_data\[5\]]
set select_gate [take_spare sg13g2_nand2_1 $read_point target_data\[5\]]
set data_gate [take_spare sg13g2_nand2_1 $read_point target_data\[5\]]
set held [pin_net $flop Q]

# Parasitics as sign-off extracts them, for the reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco2.spef
read_spef $::env(RESULTS_DIR)/6_0_eco2.spef

proc report_state {title} {
    puts "ECO2 $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before the change"

# Wires of every net as the base has them, to count what the router changes
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    return [$wire getData]
}
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [llength [$net getITerms]]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Reconnection
# Each spare input leaves its tie net, and the nets that gain or lose a pin are routed again.
set touched [list $old_data $valid $clear $ready $status_read $held]
proc move_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    set from [$iterm getNet]
    if {$from ne "NULL"} {
        if {[lsearch -exact $touched $from] < 0} {
            lappend touched $from
        }
        $from setDoNotTouch false
        $iterm disconnect
    }
    if {[lsearch -exact $touched $net] < 0} {
        lappend touched $net
    }
    $iterm connect $net
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    return $net
}
foreach inst [list $flop $ready_inverter $hold_off $next_gate $data_inverter $select_gate $data_gate $target] {
    $inst setDoNotTouch false
}

# Long nets
# The set side and the read leg stand at opposite ends of the die, so a net that reaches a spare more than
# ECO2_REPEAT_SPAN from its driver is carried by the clusters' spare BUF_4 cells, one hop at a time along
# the way, the first beside the driver so that the net's own loads see only one more pin.
set span [expr {$::env(ECO2_REPEAT_SPAN) * $micron}]
set repeats 0
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [centre [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    eco_error "[$net getName] has no driver"
}
# A net already at the fanout limit gives its signal through the buffers behind it, from the one nearest the
# sink among those whose net has room. Antenna diodes count for no fanout.
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}
proc free_copy {net sink} {
    set limit $::env(ECO2_MAX_FANOUT)
    set count [load_count $net]
    if {$count < $limit} {
        return $net
    }
    set best ""
    set nets [list $net]
    while {[llength $nets]} {
        set from [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$from getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            set copy [[$inst findITerm X] getNet]
            if {[load_count $copy] >= $limit} {
                lappend nets $copy
                continue
            }
            set distance [distance [centre $inst] [centre $sink]]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $copy $inst]
            }
        }
    }
    if {$best eq ""} {
        eco_error "[$net getName] drives $count pins and no buffer behind it has room"
    }
    lassign $best distance copy inst
    puts "ECO2: [$net getName] drives $count pins, so [$sink getName] takes [$copy getName] behind [$inst getName]"
    return $copy
}

proc repeat {net sink} {
    global span used repeats micron
    set net [free_copy $net $sink]
    set current [driver_point $net]
    set first 1
    set hops {}
    while {[distance $current [centre $sink]] > $span} {
        set target [centre $sink]
        set left [distance $current $target]
        set best ""
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match spare_*_buf [$inst getName]] || [lsearch -exact $used [$inst getName]] >= 0} {
                continue
            }
            set point [centre $inst]
            set hop [distance $current $point]
            set rest [distance $point $target]
            if {$first} {
                if {$hop > $span / 2 || $rest > $left + $span / 4} {
                    continue
                }
                set cost $hop
            } else {
                if {$rest > $left - $span / 3 || $hop > 2 * $span} {
                    continue
                }
                set cost [expr {abs($hop - $span) + 2 * ($hop + $rest - $left)}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $inst $point]
            }
        }
        if {$best eq ""} {
            if {$first} {
                set first 0
                continue
            }
            break
        }
        lassign $best cost buffer point
        lappend used [$buffer getName]
        $buffer setDoNotTouch false
        incr repeats
        set out [new_net eco2_repeat_$repeats]
        move_pin $buffer A $net
        move_pin $buffer X $out
        lappend hops [format "%s (%.0f um)" [$buffer getName] [expr {[distance $current $point] / double($micron)}]]
        set net $out
        set current $point
        set first 0
    }
    set last [expr {[distance $current [centre $sink]] / double($micron)}]
    if {$last > 2 * $span / $micron} {
        eco_error [format "no spare buffer carries a net to %s: %.0f um left" [$sink getName] $last]
    }
    if {[llength $hops]} {
        puts [format "ECO2: to %s through %s, last hop %.0f um" [$sink getName] [join $hops {, }] $last]
    }
    return $net
}

set ready_n [new_net eco2_res_ready_n]
set keep_n [new_net eco2_res_held_keep_n]
set next [new_net eco2_res_held_next]
set data_n [new_net eco2_status_data5_n]
set select_n [new_net eco2_status_res_held_n]
set data [new_net eco2_status_data5]

move_pin $ready_inverter A [repeat $ready $ready_inverter]
move_pin $ready_inverter Y $ready_n
move_pin $hold_off A1 [repeat $valid $hold_off]
move_pin $hold_off A2 $ready_n
move_pin $hold_off B1 $held
move_pin $hold_off Y $keep_n
move_pin $next_gate A [repeat $clear $next_gate]
move_pin $next_gate B $keep_n
move_pin $next_gate Y $next
move_pin $flop D $next

move_pin $data_inverter A [repeat $old_data $data_inverter]
move_pin $data_inverter Y $data_n
move_pin $select_gate A [repeat $status_read $select_gate]
move_pin $select_gate B [repeat $held $select_gate]
move_pin $select_gate Y $select_n
move_pin $data_gate A $data_n
move_pin $data_gate B $select_n
move_pin $data_gate Y $data
move_pin $target D $data

foreach name $used {
    [$block findInst $name] setDoNotTouch true
}

# The plan of the routing: every net that gains or loses a pin, the new nets and the tie nets left
set planned [lsort -unique [lmap net $touched {$net getName}]]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set plan_file [open $::env(RESULTS_DIR)/6_0_eco2_plan.txt w]
puts $plan_file "planned [llength $planned]"
foreach name $planned {
    puts $plan_file "net $name"
}
close $plan_file
puts "ECO2: [llength $planned] nets planned for routing: [join $planned {, }]"

# Timing on the router's estimate before detailed routing
estimate_parasitics -global_routing
report_checks -path_delay min_max -to [list [$flop getName]/D [$target getName]/D] -digits 3 -format full_clock_expanded
report_state "after global routing"

set route_options [list -output_drc $::env(REPORTS_DIR)/6_eco2_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_options
if {[check_antennas]} {
    puts "ECO2: antenna violations left after the ECO's routing"
}
global_connect

# What changed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
        puts "ECO2: cell $name changed"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
    puts "ECO2: cell count [dict size $cells_before] -> [llength [$block getInsts]]"
    incr changed
}
puts "ECO2: $changed cells of the base changed"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco2.spef
read_spef $::env(RESULTS_DIR)/6_1_eco2.spef
report_state "after the change"
report_checks -path_delay min_max -to [list [$flop getName]/D [$target getName]/D] -digits 3 -format full_clock_expanded
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
