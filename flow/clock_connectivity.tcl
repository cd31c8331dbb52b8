# Clock wires against their pins, after routing

# The path objects are made once and kept, since deleting them from Tcl crashed the session.
set clock_wire_iterator [odb::dbWirePathItr]
set clock_wire_path [odb::dbWirePath]
set clock_wire_shape [odb::dbWirePathShape]

proc clock_wire_root {parents id} {
    upvar $parents parent
    while {$parent($id) != $id} {
        set parent($id) $parent($parent($id))
        set id $parent($id)
    }
    return $id
}

proc clock_wire_join {parents a b} {
    upvar $parents parent
    set a [clock_wire_root parent $a]
    set b [clock_wire_root parent $b]
    if {$a != $b} {
        set parent($a) $b
    }
}

# One line for every pin or port of the net that its wire does not reach, or reaches on a piece apart from the
# driver. Touching shapes on one layer count as connected.
proc clock_wire_opens {net} {
    set terminals {}
    foreach bterm [$net getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend terminals [list "port [$bterm getName]" [expr {[$bterm getIoType] eq "INPUT"}] $boxes]
    }
    foreach iterm [$net getITerms] {
        set boxes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        lappend terminals [list "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
            [$iterm isOutputSignal] $boxes]
    }
    if {[llength $terminals] < 2} {
        return {}
    }

    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list "no routed wire"]
    }

    # Shapes by layer
    # A segment is a piece of its own, and the boxes of a via share one.
    array set parent {}
    array set shapes {}
    set pieces 0
    $::clock_wire_iterator begin $wire
    while {[$::clock_wire_iterator getNextPath $::clock_wire_path]} {
        while {[$::clock_wire_iterator getNextShape $::clock_wire_shape]} {
            set shape [$::clock_wire_shape cget -shape]
            set parent($pieces) $pieces
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [$::clock_wire_shape cget -point]
                set x [$point getX]
                set y [$point getY]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[$layer getType] ne "ROUTING"} continue
                    lappend shapes([$layer getName]) [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $pieces]
                }
            } else {
                lappend shapes([[$shape getTechLayer] getName]) \
                    [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $pieces]
            }
            incr pieces
        }
    }

    # Touching shapes
    foreach layer [array names shapes] {
        set sorted [lsort -integer -index 0 $shapes($layer)]
        set count [llength $sorted]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $sorted $i] x1 y1 x2 y2 piece
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $sorted $j] u1 v1 u2 v2 other
                if {$u1 > $x2} break
                if {$v1 <= $y2 && $y1 <= $v2} {
                    clock_wire_join parent $piece $other
                }
            }
        }
    }

    # Pins and ports on the wire
    # A pin touched by two pieces joins them through its own metal.
    set reached {}
    foreach terminal $terminals {
        lassign $terminal name is_driver boxes
        set touched {}
        foreach box $boxes {
            lassign $box layer x1 y1 x2 y2
            if {![info exists shapes($layer)]} continue
            foreach candidate $shapes($layer) {
                lassign $candidate u1 v1 u2 v2 piece
                if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
                    lappend touched $piece
                }
            }
        }
        foreach piece [lrange $touched 1 end] {
            clock_wire_join parent [lindex $touched 0] $piece
        }
        lappend reached [list $name $is_driver [lindex $touched 0]]
    }

    set opens {}
    set driver_piece ""
    foreach terminal $reached {
        lassign $terminal name is_driver piece
        if {$piece eq ""} {
            lappend opens "$name is not reached by the wire"
        } elseif {$is_driver} {
            set driver_piece [clock_wire_root parent $piece]
        }
    }
    if {$driver_piece ne ""} {
        foreach terminal $reached {
            lassign $terminal name is_driver piece
            if {$piece ne "" && [clock_wire_root parent $piece] != $driver_piece} {
                lappend opens "$name is on a piece of wire apart from the driver"
            }
        }
    }
    return $opens
}

# Every net of the clock network, ports included, is checked. A port off its wire stops the extraction's SPEF
# from being read (STA-1670), and a pin off its wire is left out of the net's RC tree without a message.
proc check_clock_wires {} {
    set nets [sta::find_all_clk_nets]
    set opens 0
    foreach net $nets {
        foreach open [clock_wire_opens $net] {
            utl::warn FLW 985 "Clock net [$net getName]: $open."
            incr opens
        }
    }
    if {$opens > 0} {
        utl::error FLW 986 "$opens clock pins or ports are not reached by their routed wires."
    }
    utl::info FLW 987 "Every pin and port of the [llength $nets] clock nets is reached by its routed wire."
}
