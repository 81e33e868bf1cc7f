# Abstract and timing view of one corner, from the parasitics that sign-off extracted

source [file join [file dirname [info script]] unannotated.tcl]
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_OUT)

# Corner and layout
define_corners $corner
foreach library $::env(VIEW_LIBERTY) {
    read_liberty -corner $corner $library
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)

# The hold session: the checks into the given cells that the given ports reach are cut, so that the view's
# hold arcs at those ports leave out what the constraints except for hold
proc view_cut_checks {ports cells} {
    set wanted [dict create]
    foreach cell $cells {
        dict set wanted [get_full_name $cell] $cell
    }
    set cut 0
    foreach pin [get_fanout -from $ports -endpoints_only] {
        set name [get_full_name $pin]
        set slash [string last / $name]
        set instance [string range $name 0 [expr {$slash - 1}]]
        if {[dict exists $wanted $instance]} {
            set_disable_timing -to [string range $name [expr {$slash + 1}] end] [dict get $wanted $instance]
            puts "hold session: checks into $name cut"
            incr cut
        }
    }
    if {$cut == 0} {
        error "hold session: the ports reach no check of the cells"
    }
}
# The pin of a clock mux file, which must name one
proc view_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "clock muxes: no pin $name in the layout"
    }
    return $pin
}
if {$::env(VIEW_CUT) ne ""} {
    source $::env(VIEW_CUT)
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]
# Each clock mux at the delays and output slews that sign-off's timer gives it
source $::env(VIEW_MUXES)
write_unannotated_loaded $out/unannotated_loaded.txt

# Views
write_timing_model -scene $corner $out/$::env(VIEW_NAME)_$corner.lib
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "views written"
