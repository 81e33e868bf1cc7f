# SRAM clock leads of a saved stage at both corners, with the worst SRAM paths
# REPORT_SPEF_DIR, where given, holds the extracted wires of each corner as NAME_CORNER.spef; otherwise
# placement estimates are used.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(REPORT_SPEF_DIR)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(REPORT_SPEF_DIR)/$::env(DESIGN_NAME)_$corner.spef
    }
} else {
    estimate_parasitics -placement
}
source [file join [file dirname [info script]] sram_leads.tcl]

set report [open $::env(REPORT_FILE) w]
foreach corner {slow fast} {
    foreach row [sram_leads $corner] {
        lassign $row sram clock registers earliest mean lead
        puts $report [format "%-5s %-16s clock %.3f ns  %2d read registers from %.3f ns (mean %.3f)  lead %.3f ns" \
            $corner $sram $clock $registers $earliest $mean $lead]
    }
}

# Worst read and write paths of each SRAM, and hold into it
proc paths {report title args} {
    with_output_to_variable text [list report_checks -digits 3 {*}$args]
    puts $report "$title\n$text"
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set sram [$inst getName]
    set inputs [get_pins [list $sram/A_ADDR* $sram/A_DIN* $sram/A_MEN $sram/A_WEN $sram/A_REN]]
    paths $report "$sram read, slow" -path_delay max -scenes slow -through [get_pins $sram/A_DOUT*]
    paths $report "$sram write, slow" -path_delay max -scenes slow -to $inputs
    paths $report "$sram hold into the SRAM, fast" -path_delay min -scenes fast -to $inputs
    paths $report "$sram hold after the read, fast" -path_delay min -scenes fast -through [get_pins $sram/A_DOUT*]
}
close $report
