# Clock tree report of one corner (CORNERS holds a single corner)
# A generated clock's latency mixes the corners in a session that holds several, so each corner gets a
# session of its own, as in sign-off. The layout constraints are read in place of the stage's own copy,
# which names the slow library in its driving cells and cannot be read at the fast corner alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Routed stages are extracted with the kit's nominal rules, their capacitance scaled by 1.12 at the slow
# corner and 0.88 at the fast one, as sign-off widens them
set corner $::env(CORNERS)
if {[string match 5_2* $::env(REPORT_STAGE)] || [string match 6_* $::env(REPORT_STAGE)]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(REPORT_FILE).spef
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF" text
    set handle [open $spef w]
    puts -nonewline $handle $text
    close $handle
    read_spef $spef
    file delete $spef
    set parasitics extracted
} elseif {[string match 5_1* $::env(REPORT_STAGE)]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# Rising-edge arrival at a pin, midway between early and late, from the clock's own rising edge; empty
# where the clock does not reach the pin
proc rise_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -scene $::corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    list $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]
}

# Liberty gives the PE's own tree as max_clock_tree_path on its clock pin, a table over the input slew
proc block_latency {cell slew} {
    foreach library [concat $::env(ADDITIONAL_SLOW_LIBS) $::env(ADDITIONAL_FAST_LIBS)] {
        if {![string match "*${cell}_$::corner.lib" $library]} {
            continue
        }
        set handle [open $library]
        set text [read $handle]
        close $handle
        if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            utl::error FLW 974 "$library has no max_clock_tree_path on its clock pin."
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            return [lindex $values 0]
        }
        regexp [format {lu_table_template\(%s\)[^\x7d]*index_1\("([^"]+)"\)} $template] $text -> index
        set index [split $index ,]
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
    utl::error FLW 973 "No $::corner view of $cell among the macro libraries."
}

set lines {}
lappend lines [format "Clock tree at %s, %s corner, %s parasitics" $::env(REPORT_STAGE) $corner $parasitics]
lappend lines [format "%-34s %6s %8s %8s %8s %8s" group pins min mean max spread]

proc add_group {name values} {
    if {![llength $values]} {
        return
    }
    lassign [spread $values] low mean high width
    lappend ::lines [format "%-34s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $values] $low $mean $high $width]
    return $mean
}

# Registers of the top by clock, without macros, clock gates and the divider
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set means {}
foreach clock {clk axi_clk adc_clk} {
    set values {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [get_name [$pin instance]]
        if {$inst in $macros || [string match u_clock_gen.adc_count* $inst] || [string match *u_axi_gate* $inst]} {
            continue
        }
        lappend values {*}[rise_arrival $pin $clock]
    }
    dict set means $clock [add_group "$clock registers" $values]
}

# Macro clock pins
set pe_offsets {}
foreach pe {u_pe0 u_pe1 u_pe2 u_pe3} {
    set pin_arrival [rise_arrival [get_pins $pe/clk] clk]
    set inside [block_latency lullaby_pe_1k [get_property [get_pins $pe/clk] slew_max_rise]]
    lappend pe_offsets [expr {$pin_arrival + $inside - [dict get $means clk]}]
    add_group "$pe/clk pin" [list $pin_arrival]
    add_group "$pe registers (pin + [format %.3f $inside])" [list [expr {$pin_arrival + $inside}]]
}
set sram_pins {}
foreach pin [get_pins u_staging.*.u_macro/*_CLK] {
    if {![string match *BIST* [get_name $pin]]} {
        lappend sram_pins {*}[rise_arrival $pin clk]
    }
}
add_group "staging SRAM clock pins" $sram_pins
add_group "u_adc/CLK pin" [list [rise_arrival [get_pins u_adc/CLK] adc_clk]]

# Forwarded AXI clock
# The host times every s_axi_ transfer against the axi_aclk pin, the budgets count from the mean axi_clk
# register arrival. The window for the difference D is derived in the floorplan document: its floor keeps
# the pin 50 ps behind the later reference of the flat design in shift mode, its ceiling the s_axi_ input
# budget (slow) and the hold padding of the s_axi_ outputs (fast).
set aclk_window [dict get {slow {0.35 1.0} fast {0.28 0.7}} $corner]
set aclk [rise_arrival [get_ports axi_aclk] axi_aclk]
set offset [expr {$aclk - [mean_clock_arrival axi_clk $corner]}]
add_group "axi_aclk pin" [list $aclk]
lappend lines [format "axi_aclk pin less mean axi_clk register arrival (D): %.3f ns, window %.3f to %.3f" \
    $offset {*}$aclk_window]

set worst_pe [lindex [lsort -real -decreasing [lmap value $pe_offsets {expr {abs($value)}}]] 0]
lappend lines [format "PE registers less mean clk register arrival: %s ns, bound 0.300" \
    [join [lmap value $pe_offsets {format %+.3f $value}] " "]]

with_output_to_variable skew {report_clock_skew -scenes $corner -digits 3}
lappend lines $skew
with_output_to_variable adc {report_checks -scenes $corner -path_delay min_max -to [get_pins u_adc/EN] -format end -digits 3}
lappend lines $adc

set report [open $::env(REPORT_FILE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

lassign $aclk_window floor ceiling
if {$offset < $floor || $offset > $ceiling} {
    utl::error FLW 971 [format "axi_aclk is %.3f ns from the mean axi_clk register arrival at the %s corner, outside %.2f to %.2f ns." \
        $offset $corner $floor $ceiling]
}
if {$worst_pe > 0.3} {
    utl::error FLW 972 [format "The PE registers are %.3f ns from the top's at the %s corner, over 0.3 ns." $worst_pe $corner]
}
