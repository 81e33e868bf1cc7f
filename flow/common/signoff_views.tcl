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
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
set_clock_latency -source 0 [all_clocks]
write_unannotated_loaded $out/unannotated_loaded.txt

# Views
write_timing_model -scene $corner $out/$::env(VIEW_NAME)_$corner.lib
if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
puts "views written"
