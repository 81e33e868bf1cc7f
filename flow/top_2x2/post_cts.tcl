# Port nets held, then the top's own steps after the clock tree
# Repair after the tree once split the rst_n net, leaving the reset bypass gate on the port with no buffer
# between. Every switching input that reaches its logic through one buffer keeps that net as it stands from
# here on.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [regexp {^(clk|test_mode|scan_en|adc_vin.*)$} [$port getName]]} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        $net setDoNotTouch 1
    }
}

source [file join [file dirname [info script]] .. top post_cts.tcl]
