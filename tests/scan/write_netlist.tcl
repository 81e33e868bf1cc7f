# Verilog netlist of a saved layout stage, without fill and decap cells, for the scan shift simulation
read_db $::env(ODB_FILE)

set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {[string match CORE_SPACER* $type] || [string match CORE_WELLTAP* $type]
            || [string match ENDCAP* $type] || [regexp {_(fill|decap)_} [$master getName]]} {
            lappend removed [$master getName]
        }
    }
}

write_verilog -remove_cells $removed $::env(NETLIST_FILE)
