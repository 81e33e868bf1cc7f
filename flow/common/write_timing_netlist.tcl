# Netlist of a final database for timing
# Only the spacers are left out. The antenna diodes stay, since each loads its net, and without them a read
# of the hand-off missed 4.9 ps of clock delay at u_pe1/clk.
read_db $::env(ODB_FILE)

set spacers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers $::env(NETLIST_FILE)
