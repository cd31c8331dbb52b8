# Ring domain fence
# The ring node has its ports on both short edges, so the placer pulls its registers to mid-strip. A fence keeps
# every register and clock gate on ring_clk in the west zone, so that the ring_clk tree stays local there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [ord::microns_to_dbu 0.48]
set row [ord::microns_to_dbu 3.78]

set members {}
set pending [list [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        lappend members $inst
        if {$master eq "sg13g2_slgcp_1"} {
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}

set width [ord::microns_to_dbu 140]
set height [ord::microns_to_dbu 220]
set x_low [expr {[$core xMin] + [ord::microns_to_dbu 20] / $site * $site}]
set y_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set y_low [expr {[$core yMin] + ($y_middle - $height / 2 - [$core yMin]) / $row * $row}]
set x_high [expr {$x_low + $width / $site * $site}]
set y_high [expr {$y_low + $height / $row * $row}]

set region [odb::dbRegion_create $block ring_zone]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set group [odb::dbGroup_create $region ring_zone]
foreach inst $members {
    $group addInst $inst
}
utl::info FLW 920 "[llength $members] ring_clk cells fenced in ([ord::dbu_to_microns $x_low],\
    [ord::dbu_to_microns $y_low]) to ([ord::dbu_to_microns $x_high], [ord::dbu_to_microns $y_high])."
