# Instance outlines by unit, for the layout picture
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set out [open $::env(MAP_FILE) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
    set name [$inst getName]
    set unit [lindex [split $name .] 0]
    if {[$master isBlock]} {
        set unit macro
    } elseif {![string match u_* $unit]} {
        set unit other
    }
    set box [$inst getBBox]
    puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
