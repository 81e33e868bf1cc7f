# After the first global placement: chain the scan flops, then hold the design to the flow's checks
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] flow_checks.tcl]
