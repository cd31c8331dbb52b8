# Clock spine balance after the tree
# The tree builder balances nothing across the gates when it is given -clk_nets, so registers behind one or two
# clock gates come early or late against free-running ones under the same tap. Each branch gets a chain of delay
# buffers at the highest point where all registers below it are early, but never ahead of a clock gate: a chain
# there would run while the unit is idle. Then the project's repair runs.

set block [ord::get_db_block]

# Clock nets over the fanout limit
# Each group gets the smallest buffer that drives it within the clock slew limit. A fixed sg13g2_buf_4 driving
# eight tree buffers of sg13g2_buf_16 was the slowest stage of route-07's first tree (0.34 ns at the slow corner).
source $::env(PROJECT_ROOT)/flow/clock_fanout.tcl
split_clock_fanout $block 8 $::env(CLOCK_BUFFER_LOADS)

proc clock_driver_input {inst} {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        return [$inst findITerm CLK]
    }
    # Dummy loads from the tree builder have no output net.
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return "NULL"
    }
    if {[[$inst getMaster] getType] eq "CORE" && [llength [$inst getITerms]] <= 4} {
        return [$inst findITerm A]
    }
    return "NULL"
}

proc holds_gate {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [info exists ::clock_gated([$iterm getInst])] && $::clock_gated([$iterm getInst])} {
            return 1
        }
    }
    return 0
}

# Earliest margin to the target below each clock driver
proc clock_margin {net} {
    set margin 1e9
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set input [clock_driver_input $inst]
        if {$input ne "NULL"} {
            set output [[$inst getFirstOutput] getNet]
            set below [clock_margin $output]
            set ::clock_margins($inst) $below
            set ::clock_gated($inst) [expr {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) \
                || [holds_gate $output]}]
        } elseif {[info exists ::clock_arrivals($iterm)]} {
            set below [expr {$::clock_target - $::clock_arrivals($iterm)}]
        } else {
            continue
        }
        set margin [expr {min($margin, $below)}]
    }
    return $margin
}

proc pad_chain {pins location count} {
    for {set step 0} {$step < $count} {incr step} {
        pad_cell $pins $location $::env(CLOCK_SPINE_PAD_CELL)
    }
}

proc pad_cell {pins location cell} {
    incr ::clock_pads
    insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
        -buffer_name clock_pad_$::clock_pads -net_name clock_pad_net_$::clock_pads
}

# A branch that feeds a tree buffer is padded with the fewest cells: the kit's delay cells first, then buffers for
# the rest. The cells' own outputs then drive only that buffer's input, so their slow edges reach no register.
# Returns the delay put in.
proc pad_delay {pins location delay} {
    set added 0.0
    foreach {cell step} $::env(CLOCK_SPINE_PAD_CELLS) {
        while {$delay - $added >= $step} {
            pad_cell $pins $location $cell
            set added [expr {$added + $step}]
        }
    }
    return $added
}

# Delay chains where a whole branch is early
# Early registers and SRAMs that share a net with a late branch get one chain between them for the whole net.
# A chain for early sinks goes to the centre of their pins, which for an SRAM lies far from its origin.
proc pad_branches {net padded} {
    set early_pins {}
    set early_margin 1e9
    set early_x 0
    set early_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[clock_driver_input $inst] eq "NULL"} {
            if {[info exists ::clock_arrivals($iterm)]} {
                set margin [expr {$::clock_target - $::clock_arrivals($iterm) - $padded}]
                if {$margin >= (1 + $::clock_reserve) * $::env(CLOCK_SPINE_PAD_DELAY)} {
                    lappend early_pins [get_pins $pin_name]
                    set early_margin [expr {min($early_margin, $margin)}]
                    lassign [$iterm getAvgXY] found x y
                    incr early_x $x
                    incr early_y $y
                }
            }
            continue
        }
        if {$::clock_margins($inst) > 1e8} continue
        set added 0.0
        if {!$::clock_gated($inst)} {
            set delay [expr {$::clock_margins($inst) - $padded - $::clock_reserve * $::env(CLOCK_SPINE_PAD_DELAY)}]
            lassign [$inst getLocation] x y
            set added [pad_delay [get_pins $pin_name] [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $delay]
        }
        pad_branches [[$inst getFirstOutput] getNet] [expr {$padded + $added}]
    }
    if {[llength $early_pins] > 0} {
        set count [llength $early_pins]
        set location [list [ord::dbu_to_microns [expr {$early_x / $count}]] [ord::dbu_to_microns [expr {$early_y / $count}]]]
        pad_chain $early_pins $location [expr {int($early_margin / $::env(CLOCK_SPINE_PAD_DELAY)) - $::clock_reserve}]
    }
}

# Latency padding
# The first rounds pad by whole steps and keep one step in hand, because a chain's last buffer drives the branch
# and is slower than the step. Each round sees the delays that the chains really gave, and the last one keeps
# nothing in hand. Without a step in hand in front of tree buffers too, the target rose from 3.528 to 3.589 ns
# over the rounds.
# The padding reads the wires as the repair after it does, with the capacitance scaled as sign-off scales it.
source $::env(PROJECT_ROOT)/flow/wire_rc.tcl
scale_wire_capacitance slow 1.12
scale_wire_capacitance fast 0.88
set_propagated_clock [all_clocks]
set ::clock_pads 0
set clock_net [[$block findBTerm clk] getNet]
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    # Arrivals are searched on demand, so one timing report runs first.
    report_worst_slack -max
    array unset ::clock_arrivals
    set ::clock_target 0.0
    foreach pin [all_registers -clock clk -clock_pins] {
        foreach vertex [$pin vertices] {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
            if {$path ne "NULL"} {
                set arrival [sta::time_sta_ui [$path arrival]]
                set ::clock_arrivals([sta::sta_to_db_pin $pin]) $arrival
                set ::clock_target [expr {max($::clock_target, $arrival)}]
            }
        }
    }
    set ::clock_reserve [expr {$round < 3 ? 1 : 0}]
    array unset ::clock_margins
    array unset ::clock_gated
    clock_margin $clock_net
    set before $::clock_pads
    pad_branches $clock_net 0.0
    utl::info FLW 981 [format "Clock balance round %d: target %.3f ns, %d delay buffers added." \
        $round $::clock_target [expr {$::clock_pads - $before}]]
}
detailed_placement

# Repair works on every failing endpoint here. With the placement's 5%, the first spine run repaired one of 38
# setup misses after the tree, and the paths it left, with weak buffers on the decision unit's pointer fanout,
# were the misses after routing.
set ::env(TNS_END_PERCENT) 100
source $::env(PROJECT_ROOT)/flow/cts_repair.tcl

# Net names
# Extraction names a net's nodes NET:N, which a SPEF reader takes for a pin of the instance NET when one exists.
set clashes 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        utl::warn FLW 982 "Net [$net getName] has the name of an instance."
        incr clashes
    }
}
if {$clashes > 0} {
    utl::error FLW 983 "$clashes nets share their name with an instance."
}
