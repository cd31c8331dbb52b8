# SRAM rows
# Each SRAM is found by master and instance name. Its left edge comes from the 3,140 um first-cut plan, scaled to
# the die and snapped to the site grid. The north row is R0 and the south row MX, so that the pins on the macros'
# bottom edge face the core, and both rows sit flush with the core edge.
set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set core [$block getCoreArea]
set scale [expr {$die_width / 3140.0}]
set site [ord::microns_to_dbu 0.48]

set plan {
    {*u_inbuf?u_sram0?u_macro    RM_IHPSG13_1P_256x32_c2_bm_bist north 220}
    {*u_inbuf?u_sram1?u_macro    RM_IHPSG13_1P_256x32_c2_bm_bist north 680}
    {*u_spectral?u_bank0?u_macro RM_IHPSG13_1P_64x64_c2_bm_bist  north 1140}
    {*u_spectral?u_bank1?u_macro RM_IHPSG13_1P_64x64_c2_bm_bist  north 1970}
    {*u_spectral?u_bank2?u_macro RM_IHPSG13_1P_64x64_c2_bm_bist  south 1140}
    {*u_trip2?u_sram?u_macro     RM_IHPSG13_1P_64x64_c2_bm_bist  south 1970}
}

set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
if {[llength $macros] != [llength $plan]} {
    utl::error FLW 911 "Found [llength $macros] macros, expected [llength $plan]."
}

foreach entry $plan {
    lassign $entry pattern master row plan_x
    set found [lmap inst $macros {
        if {![string match $pattern [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
        set inst
    }]
    if {[llength $found] != 1} {
        utl::error FLW 912 "[llength $found] instances of $master match $pattern."
    }
    set inst [lindex $found 0]
    set height [[$inst getMaster] getHeight]

    set offset [expr {round([ord::microns_to_dbu [expr {$plan_x * $scale}]] - [$core xMin]) / $site * $site}]
    set x [expr {[$core xMin] + $offset}]
    if {$row eq "north"} {
        $inst setOrient R0
        set y [expr {[$core yMax] - $height}]
    } else {
        $inst setOrient MX
        set y [$core yMin]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 913 "[$inst getName] $row [$inst getOrient] at\
        ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])."
}
