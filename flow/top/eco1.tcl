# Functional ECO 1 on the routed release 1.0 top: the held copy of ADC_EN
# The copy is a scan flop on clk with a mux in front that keeps it over the core edge at which adc_clk
# rises. It goes between u_regs.adc_enable and the enable register u_capture.adc_en, with a leaf buffer of
# its own on the clock tree, since every leaf of the release tree already drives eight sinks, the kit's
# fanout limit. It joins the scan chain right after u_regs.adc_enable. Nothing of the release layout
# moves: each new cell takes the sites of fill cells next to its neighbours, and only the nets that gain
# or lose a pin are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco1_start.odb 6_0_eco1_start.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "ECO1: no instance $name in the release database"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO1: $inst_name/$pin is not connected"
    }
    return $net
}

# Count 7 of the divider
# The release layout already decodes it for u_capture.take. The select shares that flop's D net, after
# the delay cells that pad its hold, since the copy's clock leaf lies as late as take's.
set select [pin_net {u_capture.take$_DFF_PP0_} D]
puts "ECO1: select of the held copy is net [$select getName]"

set enable [pin_net {u_regs.adc_enable$_DFFE_PP0P_} Q]
set reset [pin_net {u_regs.adc_enable$_DFFE_PP0P_} RESET_B]
set scan_enable [pin_net {u_regs.adc_enable$_DFFE_PP0P_} SCE]

# The flop that follows u_regs.adc_enable on its chain
set chain_next ""
foreach iterm [$enable getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
        set chain_next [$iterm getInst]
    }
}
if {$chain_next eq ""} {
    error "ECO1: u_regs.adc_enable ends no scan link"
}
set leaf [find_inst clkbuf_leaf_140_clk]
set trunk [[$leaf findITerm A] getNet]
puts "ECO1: enable [$enable getName], reset [$reset getName], clock trunk [$trunk getName]"
puts "ECO1: scan enable [$scan_enable getName], next on the chain [$chain_next getName]"

# Parasitics as sign-off extracts them, for the reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco1.spef
read_spef $::env(RESULTS_DIR)/6_0_eco1.spef

proc report_state {title} {
    puts "ECO1 $title"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
report_state "before the change"
report_checks -path_delay min_max -through [get_pins {u_capture.adc_en$_DFF_PP0_/D}] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# New cells and nets
set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] {u_capture.enable_held$_DFFE_PP0P_}]
set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] eco1_enable_mux]
set buffer [odb::dbInst_create $block [$leaf getMaster] eco1_clkbuf_leaf]
set held [odb::dbNet_create $block u_capture.enable_held]
set next [odb::dbNet_create $block eco1_enable_next]
set clock [odb::dbNet_create $block eco1_clknet_leaf]
$clock setSigType CLOCK

# Connections
# u_capture.adc_en moves from ADC_EN itself to the held copy.
[[find_inst {u_capture.adc_en$_DFF_PP0_}] findITerm D] disconnect
[[find_inst {u_capture.adc_en$_DFF_PP0_}] findITerm D] connect $held
[$mux findITerm A0] connect $enable
[$mux findITerm A1] connect $held
[$mux findITerm S] connect $select
[$mux findITerm X] connect $next
[$flop findITerm D] connect $next
[$flop findITerm Q] connect $held
[$flop findITerm RESET_B] connect $reset
[$flop findITerm CLK] connect $clock
[$flop findITerm SCE] connect $scan_enable
[$flop findITerm SCD] connect $enable
[$chain_next findITerm SCD] disconnect
[$chain_next findITerm SCD] connect $held
[$buffer findITerm A] connect $trunk
[$buffer findITerm X] connect $clock
global_connect

# Placement in fill sites
# Each new cell takes the nearest abutting fill cells in one row that give it room, beside the release's
# adc_enable flop and leaf buffer. Those fill cells are removed, and the fill step below covers what the
# cell leaves of them.
proc fill_runs {} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
        }
    }
    set runs {}
    dict for {y cells} $rows {
        set start ""
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x width inst
            if {$start ne "" && $x == $end} {
                lappend members $inst
                set end [expr {$x + $width}]
            } else {
                if {$start ne ""} {
                    lappend runs [list $start $y [expr {$end - $start}] $members]
                }
                set start $x
                set end [expr {$x + $width}]
                set members [list $inst]
            }
        }
        lappend runs [list $start $y [expr {$end - $start}] $members]
    }
    return $runs
}

proc place_in_fill {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach run [fill_runs] {
        lassign $run run_x y run_width members
        set count [llength $members]
        for {set first 0} {$first < $count} {incr first} {
            set x [lindex [[lindex $members $first] getLocation] 0]
            set taken {}
            set room 0
            for {set index $first} {$index < $count && $room < $width} {incr index} {
                set filler [lindex $members $index]
                lappend taken $filler
                incr room [[$filler getMaster] getWidth]
            }
            if {$room < $width} {
                break
            }
            set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $x $y $taken]
            }
        }
    }
    if {$best eq ""} {
        error "ECO1: no fill run wide enough for [$inst getName]"
    }
    lassign $best distance x y members
    set orient [[lindex $members 0] getOrient]
    foreach filler $members {
        puts "ECO1: fill cell [$filler getName] removed for [$inst getName]"
        odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "ECO1: [$inst getName] placed at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um, $orient"
}

lassign [[find_inst {u_regs.adc_enable$_DFFE_PP0P_}] getLocation] flop_x flop_y
lassign [$leaf getLocation] leaf_x leaf_y
place_in_fill $flop $flop_x $flop_y
place_in_fill $mux $flop_x $flop_y
place_in_fill $buffer $leaf_x $leaf_y
check_placement -verbose

# Routing of the nets that changed
set touched [list $enable $select $reset $scan_enable $trunk $held $next $clock]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO1: net [$net getName] routed again"
}
global_route -end_incremental
set route_options [list -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_options
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_options
    incr rounds
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# What moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict get $before $name] ne $now} {
            puts "ECO1: [$inst getName] changed: [dict get $before $name] -> $now"
            incr moved
        }
    }
}
puts "ECO1: $moved cells of the release changed"

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_eco1.spef
read_spef $::env(RESULTS_DIR)/6_1_eco1.spef
report_state "after the change"
report_checks -path_delay min_max -through [get_pins {u_capture.adc_en$_DFF_PP0_/D}] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
report_checks -path_delay min_max -to [get_pins {u_capture.enable_held$_DFFE_PP0P_/D}] -digits 3
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
