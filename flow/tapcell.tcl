# Rows around the SRAMs
# The kit has no tap cells. Rows are cut back by the macro halo, so the halo is also the standard-cell keep-out.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10

# Channels between SRAMs
# Row pieces left between two neighbours of one SRAM row are removed. A piece that lies wholly within the gap is
# cut off on both sides by the SRAMs, so it belongs to the channel. Cells there would crowd the pin escapes, and a
# pocket narrower than the strap pitch can miss every TopMetal1 strap of one net, which stops pdngen (PDN-0179).
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
foreach row {north south} {
    set members [lmap inst $macros {
        set box [$inst getBBox]
        if {$row eq "north" ? [$box yMax] != [$core yMax] : [$box yMin] != [$core yMin]} continue
        list [$box xMin] $inst
    }]
    set members [lsort -integer -index 0 $members]
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
        set left_box [[lindex $left 1] getBBox]
        set right_box [[lindex $right 1] getBBox]
        set x_low [$left_box xMax]
        set x_high [$right_box xMin]
        set middle [expr {([$core yMin] + [$core yMax]) / 2}]
        if {$row eq "north"} {
            set y_low $middle
            set y_high [$core yMax]
        } else {
            set y_low [$core yMin]
            set y_high $middle
        }
        foreach piece [$block getRows] {
            set box [$piece getBBox]
            if {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
                odb::dbRow_destroy $piece
            }
        }
    }
}
