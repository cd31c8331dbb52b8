# Placement check: macros, supply pins and cell legality, plus the floorplan report for scripts/check_floorplan.py
# Writes 3_check.status (PASS or the failures).

set failures {}
set odb $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}
read_db $odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [expr {[$tech getManufacturingGrid] > 0 ? [$tech getManufacturingGrid] : 1}]

proc microns {value} {
    return [format %.3f [ord::dbu_to_microns $value]]
}

proc box_text {box} {
    return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

set report [open $::env(REPORTS_DIR)/3_floorplan.txt w]
puts $report "die [box_text $die]"
puts $report "core [box_text $core]"

# Macros
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
if {![llength $macros]} {
    lappend failures "no macros in the design"
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    puts $report "macro $name [[$inst getMaster] getName] [$inst getOrient] [box_text $box]"
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "$name lies outside the die"
    }
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$value % $grid} {
            lappend failures "$name is off the manufacturing grid"
            break
        }
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# Keep-outs
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [ord::microns_to_dbu $halo_x]
set halo_y [ord::microns_to_dbu $halo_y]
set cells [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isCore]} continue
    set inst
}]
foreach inst $macros {
    set box [$inst getBBox]
    set inside 0
    foreach cell $cells {
        set them [$cell getBBox]
        if {[$them xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$them xMax]
            && [$them yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$them yMax]} {
            incr inside
        }
    }
    puts $report "halo [$inst getName] [microns $halo_x] [microns $halo_y] $inside"
}

# Supply pins
# Every power and ground pin of every instance must be on a supply net, and each supply net must reach its grid.
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $unconnected]} {
    lappend failures "[llength $unconnected] supply pins are not on a supply net, first: [lrange $unconnected 0 4]"
}
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# Supply layers
set layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
foreach layer [dict keys $layers] {
    puts $report "supply_layer $layer"
}

# Cells
set unplaced [lmap inst [$block getInsts] {
    if {[$inst isPlaced]} continue
    $inst getName
}]
if {[llength $unplaced]} {
    lappend failures "[llength $unplaced] instances are not placed, first: [lrange $unplaced 0 4]"
}
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}
set cell_area 0
foreach cell $cells {
    set master [$cell getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set macro_area 0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $report "cells [llength $cells] [format %.0f [expr {$cell_area / 1e6}]]"
set spares [lmap cell $cells {if {![regexp {^spare_x\d+_y\d+_} [$cell getName]]} continue; set cell}]
set spare_area [tcl::mathop::+ 0.0 {*}[lmap cell $spares {expr {double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}}]]
puts $report "spares [llength $spares] [format %.0f [expr {$spare_area / 1e6}]]"
puts $report "utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"

# Pins
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set side none
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    }
    puts $report "pin [$bterm getName] $side [microns [$box xMin]] [microns [$box yMin]]"
}

# Scan
# Clock gates and latches are sequential too, so flops are counted by name. A chain counts once a scan input port drives the scan data pin of a scan flop.
set flops 0
set scan_flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {![$master isSequential] || ![string match sg13g2_*df* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    incr flops
    if {[string match sg13g2_sdf* [$master getName]]} {
        incr scan_flops
    }
}
# Port and repair buffers are followed to the first flop.
set chains 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set nets [list [$bterm getNet]]
    set found 0
    for {set depth 0} {$depth < 16 && !$found && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    set found 1
                } elseif {$pin eq "A" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    incr chains $found
}
puts $report "flops $flops"
puts $report "scan_flops $scan_flops"
puts $report "scan_ports [llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] {scan_in*}]] [llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] {scan_out*}]]"
puts $report "chains $chains"
close $report

set status [open $::env(REPORTS_DIR)/3_check.status w]
if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAIL: $failure"
        puts $status $failure
    }
} else {
    puts $status PASS
}
close $status
