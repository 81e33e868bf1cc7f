# Clock arrival at every sink and utilization of one level, for one mode and one corner

set out $::env(CLOCK_OUT)
set spef $::env(CLOCK_SPEF)

# Layout
define_corners $::env(CLOCK_CORNER)
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach library $::env(CLOCK_LIBERTY) {
    read_liberty $library
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# Netlist for the flat run
if {$::env(CLOCK_NETLIST) ne ""} {
    write_verilog $::env(CLOCK_NETLIST)
}

# Parasitics
# Without sign-off's extraction, a routed layout is extracted here and a placed one estimated, both
# with the kit's nominal values. The corner's spread then goes on the capacitance unit, which is how
# sign-off widens these nominal rules.
if {$::env(CLOCK_PARASITICS) eq "make"} {
    source $::env(CLOCK_RC_SETUP)
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    set nominal $out/nominal.spef
    if {$routed} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(CLOCK_RC_RULES)
        write_spef $nominal
    } else {
        estimate_parasitics -placement -spef_file $nominal
    }

    set source [open $nominal]
    set text [read $source]
    close $source
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::env(CLOCK_RC_SCALE) PF" text]} {
        error "$nominal has no capacitance unit of 1 PF to scale"
    }
    set target [open $spef.part w]
    puts -nonewline $target $text
    close $target
    file rename -force $spef.part $spef
    file delete $nominal
    set status [open $out/parasitics.txt w]
    puts $status [expr {$routed ? "extracted" : "estimated"}]
    close $status
}
read_spef $spef

# Constraints of the mode
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Sinks
# Clock gates pass the clock on, so they count as part of the tree, not as sinks. all_registers leaves
# out the clock pins of macros, which are added from the layout.
set candidates {}
foreach pin [all_registers -clock_pins] {
    set passes_clock 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set passes_clock 1
        }
    }
    if {!$passes_clock} {
        dict set candidates [get_full_name $pin] [list register $pin]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
        foreach pin [get_pins -of_objects $cell -filter "is_register_clock"] {
            dict set candidates [get_full_name $pin] [list macro $pin]
        }
    }
}

# One line a sink: clock, kind, pin, early and late arrival of its rising edge after the clock's own edge
set sinks [open $out/sinks.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set pins [dict filter $candidates script {pin_name entry} {
        expr {$name in [lmap reaching [get_property [lindex $entry 1] clocks] {get_name $reaching}]}
    }]

    dict for {pin_name entry} $pins {
        lassign $entry kind pin
        with_output_to_variable text [list report_arrival -digits 4 $pin]
        set early none
        set late none
        if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            set early [format %.4f [expr {$early - $edge}]]
            set late [format %.4f [expr {$late - $edge}]]
        }
        puts $sinks [join [list $name $kind $pin_name $early $late] \t]
    }
}
close $sinks

# Utilization: cells, taps and macros over the core, with fill and decap left out
set micron [[$block getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
array set area {cell 0.0 tap 0.0 macro 0.0}
array set count {cell 0 tap 0 macro 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match *fill* $master_name] || [string match *decap* $master_name]} {
        continue
    }
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match *tap* $master_name]} {
        set kind tap
    } else {
        set kind cell
    }
    set area($kind) [expr {$area($kind) + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    incr count($kind)
}
set summary [open $out/utilization.txt w]
puts $summary "core $core_area"
foreach kind {cell tap macro} {
    puts $summary "$kind $count($kind) $area($kind)"
}
close $summary
