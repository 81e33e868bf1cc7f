# Before global placement: the analog inputs held as plain wires, then the spare clusters
source [file join [file dirname [info script]] analog_inputs.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
