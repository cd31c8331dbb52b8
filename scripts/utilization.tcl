# Core utilization of a database: standard cells and macros over the core

proc fail {message} {
    puts "utilization: $message"
    exit 1
}

if {![info exists ::env(ODB)] || $::env(ODB) eq ""} {
    fail "ODB is not set"
}
if {![file exists $::env(ODB)]} {
    fail "missing input $::env(ODB)"
}
if {![info exists ::env(LIMIT)] || ![string is double -strict $::env(LIMIT)]} {
    fail "LIMIT (percent) is not set"
}
set limit $::env(LIMIT)
# An optional lower bound, for a starting utilization that is held within a band
set floor 0.0
if {[info exists ::env(MIN)] && $::env(MIN) ne ""} {
    if {![string is double -strict $::env(MIN)]} {
        fail "MIN (percent) is not a number"
    }
    set floor $::env(MIN)
}
# Cells whose names match SKIP are counted apart and left out, such as the buffers that the timing-driven global
# placer inserts (place*), which are timing repair.
set skip ""
if {[info exists ::env(SKIP)]} {
    set skip $::env(SKIP)
}
# Spare cells are counted apart. WITH_SPARES=0 leaves them out of the judged figure, as the starting utilization
# of the logic needs.
set with_spares 1
if {[info exists ::env(WITH_SPARES)] && $::env(WITH_SPARES) ne ""} {
    if {$::env(WITH_SPARES) ni {0 1}} {
        fail "WITH_SPARES is 0 or 1, not $::env(WITH_SPARES)"
    }
    set with_spares $::env(WITH_SPARES)
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(ODB) holds no block"
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
if {$core_area <= 0} {
    fail "$::env(ODB) has no core area"
}

# Area by kind of master
array set area {logic 0.0 physical 0.0 macro 0.0 fill 0.0 skipped 0.0 spare 0.0}
array set count {logic 0 physical 0 macro 0 fill 0 skipped 0 spare 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set cell_area [expr {[$master getWidth] / $units * [$master getHeight] / $units}]
    switch -glob -- $type {
        BLOCK* {set kind macro}
        CORE_SPACER {set kind fill}
        CORE_WELLTAP - CORE_ANTENNACELL - ENDCAP* {set kind physical}
        CORE* {set kind logic}
        default {fail "instance [$inst getName] has master type $type"}
    }
    # Decap and filler cells carry type CORE in some LEFs, so they are recognized by name.
    if {$kind eq "logic" && [regexp {_(fill|decap)_} [$master getName]]} {
        set kind fill
    }
    if {$kind eq "logic" && [regexp {^spare_x\d+_y\d+_} [$inst getName]]} {
        set kind spare
    }
    if {$kind eq "logic" && $skip ne "" && [regexp -- $skip [$inst getName]]} {
        set kind skipped
    }
    set area($kind) [expr {$area($kind) + $cell_area}]
    incr count($kind)
}
if {$count(logic) == 0} {
    fail "$::env(ODB) holds no standard cells"
}

set used [expr {$area(logic) + $area(physical) + $area(macro)}]
set without [expr {100.0 * $used / $core_area}]
set with [expr {100.0 * ($used + $area(spare)) / $core_area}]
set utilization [expr {$with_spares ? $with : $without}]
puts "database     $::env(ODB)"
puts [format "core         %.0f um2" $core_area]
puts [format "cells        %d in %.0f um2" $count(logic) $area(logic)]
puts [format "taps, diodes %d in %.0f um2" $count(physical) $area(physical)]
puts [format "macros       %d in %.0f um2" $count(macro) $area(macro)]
puts [format "fill, decap  %d in %.0f um2 (not counted)" $count(fill) $area(fill)]
puts [format "spares       %d in %.0f um2" $count(spare) $area(spare)]
if {$skip ne ""} {
    puts [format "left out     %d in %.0f um2 (names matching %s)" $count(skipped) $area(skipped) $skip]
}
puts [format "utilization  %.1f %% without spares, %.1f %% with them" $without $with]
puts [format "judged       %.1f %% %s spares (limits %.1f %% to %.1f %%)" $utilization \
    [expr {$with_spares ? "with" : "without"}] $floor $limit]
if {$utilization > $limit} {
    puts [format "FAIL utilization %.1f %% is over %.1f %%" $utilization $limit]
    exit 1
}
if {$utilization < $floor} {
    puts [format "FAIL utilization %.1f %% is under %.1f %%" $utilization $floor]
    exit 1
}
puts PASS
exit 0
