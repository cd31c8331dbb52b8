# Clock nets over the fanout limit
# The tree builder lets the first buffer below a cloned gate drive up to 32 leaf buffers, against Liberty's fanout
# of 8. Each such net gets one buffer for every group of eight loads that lie side by side, placed at the group's
# centre. Sourced by the clock tree step.
#
# buffer_cells is one cell, or pairs of a cell and the largest load in fF that it drives within the clock slew
# limit, smallest first. With pairs each group gets the first cell that carries its pins and a star of wire from
# the group's centre, at wire_cap fF/um.
proc split_clock_fanout {block clock_fanout buffer_cells {wire_cap 0.145}} {
    set split_nets 0
    set sizes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        if {[llength $loads] <= $clock_fanout} continue
        incr split_nets
        set loads [lsort -integer -index 0 $loads]
        set group_count [expr {([llength $loads] + $clock_fanout - 1) / $clock_fanout}]
        set group_size [expr {([llength $loads] + $group_count - 1) / $group_count}]
        for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
            set group [lrange $loads $first [expr {$first + $group_size - 1}]]
            set pins [lmap load $group {get_pins [lindex $load 2]}]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
            set cell [clock_buffer_for_group $buffer_cells $group $pins $x $y $wire_cap]
            dict incr sizes $cell
            insert_buffer -load_pins $pins -buffer_cell $cell \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name clock_split_${split_nets}_$first -net_name clock_split_net_${split_nets}_$first
        }
    }
    utl::info FLW 970 "Split the loads of $split_nets clock nets into groups of at most $clock_fanout: $sizes."
    return $split_nets
}

proc clock_buffer_for_group {buffer_cells group pins x y wire_cap} {
    if {[llength $buffer_cells] == 1} {
        return $buffer_cells
    }
    set load 0.0
    foreach pin $pins {
        set load [expr {$load + 1e15 * [[$pin liberty_port] capacitance [sta::cmd_scene] max]}]
    }
    foreach member $group {
        lassign $member member_x member_y
        set load [expr {$load + $wire_cap * [ord::dbu_to_microns [expr {abs($member_x - $x) + abs($member_y - $y)}]]}]
    }
    foreach {cell limit} $buffer_cells {
        if {$load <= $limit} {
            return $cell
        }
    }
    return $cell
}
