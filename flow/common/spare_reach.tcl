# Reach of the spare clusters after global placement
# Every register must lie within SPARE_REACH (Manhattan) of a cluster centre, the middle of the box around a
# cluster's cells. The flow stops where one does not, since the clusters can no longer move.
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
        set box [$inst getBBox]
        if {[dict exists $boxes $cluster]} {
            lassign [dict get $boxes $cluster] x0 y0 x1 y1
            dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        } else {
            dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {[dict size $boxes] == 0} {
    utl::error FLW 991 "No spare cluster in the design."
}
set centres [lmap {cluster box} $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0 / $micron}] [expr {($y0 + $y1) / 2.0 / $micron}]
}]
set worst 0.0
set worst_name ""
set beyond 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    set nearest ""
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [format "%s (%.1f, %.1f)" [$inst getName] $x $y]
    }
    if {$nearest > $::env(SPARE_REACH)} {
        incr beyond
    }
}
puts [format "Spares: %d clusters, farthest register %s at %.1f um from a cluster centre" \
    [dict size $boxes] $worst_name $worst]
if {$beyond} {
    utl::error FLW 992 "$beyond registers lie beyond $::env(SPARE_REACH) um of every spare cluster."
}
