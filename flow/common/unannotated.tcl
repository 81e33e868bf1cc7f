# Loaded drivers that the parasitics leave out, one name a line in the file given. A driver whose net
# reaches nothing else, such as an output of PE 3 that leads nowhere, has no wire that matters.
proc write_unannotated_loaded {path} {
    with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
    set missing [open $path w]
    foreach line [split $listing \n] {
        if {![string match " *" $line]} {
            continue
        }
        set name [string trim $line]
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
            set net [get_nets -quiet $name]
        }
        set ends 0
        if {$net ne ""} {
            set pins [get_pins -quiet -of_objects $net]
            set ends [expr {[llength $pins] + [llength [get_ports -quiet -of_objects $net]]}]
        }
        if {$net eq "" || $ends > 1} {
            puts $missing $name
        }
    }
    close $missing
}
