# Port buffers at their pins and port nets held, then the top's own steps after the clock tree
# A Liberty view lumps the wire between an input pin and its first cell into the pin's capacitance.
# Placement left input buffers up to 580 um from their pins, and res_ready's hold arc came out 6.6 ps off
# sign-off's timer, past the views check's tolerance. Each input buffer farther than 20 um from its pin
# goes beside it. Repair
# after the tree once split the rst_n net and left the reset bypass gate on the port with no buffer
# between, so every input net that reaches its logic through one buffer is held from here on.
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set moved 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [regexp {^(clk|test_mode|scan_en|adc_vin.*)$} [$port getName]]} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1 || ![string match *buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    lassign [$buffer getLocation] x y
    if {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin]) > 20 * $micron} {
        $buffer setLocation [$pin_box xMin] [$pin_box yMin]
        $buffer setPlacementStatus PLACED
        incr moved
    }
    $net setDoNotTouch 1
}
puts "Input buffers moved to their pins: $moved"

source [file join [file dirname [info script]] .. top post_cts.tcl]
