# Staging SRAM clock pins off clk while the tree is built
# The tree builder would give the SRAMs a macro tree of their own, well ahead of the registers that take
# their read data. post_cts.tcl hangs them back on the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Spare flops free for the tree builder
# The builder refuses a dont_touch register as a sink, so the spare flops are released while the tree is
# built and held again in post_cts.tcl, before any repair.
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch false
    }
}

set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] && [string match RM_IHPSG13_* [$master getName]]} {
        lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != 4} {
    utl::error FLW 981 "Expected the A_CLK and B_CLK pins of two staging SRAMs on clk, found [llength $::sram_clock_pins] pins."
}
puts "SRAM clock pins taken off clk: [join [lmap pin $::sram_clock_pins {join $pin /}] {, }]"

# Divider output
# Bit 3 of the divide-by-16 counter is the source of adc_clk and also data (the counter, the capture
# phase and the scan chain). The tree builder buffers the whole net as a clock net, where hold repair
# cannot reach the data pins, so the data loads get a buffer of their own first.
set divider_input [$block findITerm u_clock_gen.u_adc_clk_buf.u_cell/A]
set divider_net [$divider_input getNet]
set data_loads {}
foreach iterm [$divider_net getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $divider_input} {
        lappend data_loads $iterm
    }
}
if {[llength $data_loads]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] divider_data_buffer]
    set driver [lindex [lmap iterm [$divider_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set data_net [odb::dbNet_create $block divider_data]
    [$buffer findITerm A] connect $divider_net
    [$buffer findITerm X] connect $data_net
    foreach iterm $data_loads {
        $iterm disconnect
        $iterm connect $data_net
    }
    global_connect
    detailed_placement
    puts "Divider output: [llength $data_loads] data loads moved behind divider_data_buffer"
}
