# After the first global placement: the core reset tree, the scan stitch and the flow's checks, then the
# spare clusters' reach
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] .. common post_global_place.tcl]
source [file join [file dirname [info script]] .. common spare_reach.tcl]

# Spare flops held from repair once they are on the chains; pre_cts.tcl frees them while the tree is built.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch true
    }
}
