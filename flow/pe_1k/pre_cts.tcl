# SRAM clock pins off the clock while the tree is built
# The tree builder would give the SRAMs a macro tree of their own. post_cts.tcl hangs them back on the
# register tree with a lead.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != 3} {
    utl::error FLW 961 "Expected three SRAM clock pins on clk, found [llength $::sram_clock_pins]."
}
puts "SRAM clock pins taken off clk: [join [lmap pin $::sram_clock_pins {join $pin /}] {, }]"
