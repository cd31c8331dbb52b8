# Pin sides
# Positions along the north and south edges are taken from the 3,140 um first-cut plan and scaled to the die.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set scale [expr {$die_width / 3140.0}]

# Ports by base name, each bus in bit order
proc port_names {bases} {
    set names {}
    foreach base $bases {
        set found [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name ne $base && [string first "$base\[" $name] != 0} continue
            set name
        }]]
        if {![llength $found]} {
            utl::error FLW 901 "No port is named $base."
        }
        lappend names {*}$found
    }
    return $names
}

# Sample port, north
set sample [port_names {smp_valid smp_i smp_q smp_tag smp_ready}]
set_io_pin_constraint -group -order -pin_names $sample \
    -region top:[expr {40 * $scale}]-[expr {200 * $scale}]

# Result port, south
set result [port_names {res_valid res_last res_ready res_data}]
set_io_pin_constraint -group -order -pin_names $result \
    -region bottom:[expr {2800 * $scale}]-[expr {2950 * $scale}]

# Clocks, resets, scan and ring input, west
set west [port_names {clk rst_n ring_clk ring_rst_n scan_en scan_mode scan_in scan_out ring_in_valid ring_in_data}]
set_io_pin_constraint -group -order -pin_names $west \
    -region left:[expr {0.25 * $die_height}]-[expr {0.75 * $die_height}]

# Ring output, east
set east [port_names {ring_out_valid ring_out_data}]
set_io_pin_constraint -group -order -pin_names $east \
    -region right:[expr {0.25 * $die_height}]-[expr {0.75 * $die_height}]

set signals [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]
set placed [concat $sample $result $west $east]
if {[llength $placed] != [llength $signals]} {
    utl::error FLW 902 "[llength $signals] signal ports, but only [llength $placed] have a side."
}
