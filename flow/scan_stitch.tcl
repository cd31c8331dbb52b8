# Scan chains by location
# The flops are cut into eight chains of equal length by position along the strip, west to east, and each chain
# runs east along the upper half of its slice and back along the lower half, so that both ends lie towards the
# scan pins on the west edge. Chain 0 takes the ring_clk flops in its middle, with a lockup latch at either side.
set block [ord::get_db_block]
set chain_count 8

proc master_named {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 930 "No master $name."
    }
    return $master
}

proc new_instance {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [master_named $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [new_net [$inst getName]_$pin]
    }
    return [$iterm getNet]
}

# Clock of each flop
# Traced back through clock gates and buffers to a port. Results are kept by net, since every hook runs inside a
# procedure and the tracer calls itself.
proc clock_port {net} {
    if {[info exists ::scan_clock_port($net)]} {
        return $::scan_clock_port($net)
    }
    set port ""
    foreach bterm [$net getBTerms] {
        set port [$bterm getName]
    }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set port [clock_port [$input getNet]]
                    break
                }
            }
        }
    }
    set ::scan_clock_port($net) $port
    return $port
}

set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk ring_clk}} {
        utl::error FLW 931 "[$inst getName] is clocked from '$port', not from clk or ring_clk."
    }
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $port]
}
set total [llength $flops]
set ring [lmap flop $flops { if {[lindex $flop 3] ne "ring_clk"} continue; set flop }]
set main [lsort -integer -index 1 [lmap flop $flops { if {[lindex $flop 3] ne "clk"} continue; set flop }]]

# Serpentine order
# Columns about sqrt(3 A / n) wide keep the walk short; the direction alternates from column to column.
proc serpentine {flops eastward} {
    if {[llength $flops] < 2} {
        return $flops
    }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set x_low [tcl::mathfunc::min {*}$xs]
    set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_low, 1)}]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 1)}]
    set pitch [expr {max(sqrt(3.0 * $width * $height / [llength $flops]), [ord::microns_to_dbu 5])}]
    set columns [dict create]
    foreach flop $flops {
        dict lappend columns [expr {int(([lindex $flop 1] - $x_low) / $pitch)}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
        set members [lsort -integer -index 2 [dict get $columns $column]]
        lappend order {*}[expr {$upward ? $members : [lreverse $members]}]
        set upward [expr {!$upward}]
    }
    return [expr {$eastward ? $order : [lreverse $order]}]
}

proc loop_order {flops} {
    set flops [lsort -integer -index 2 $flops]
    set half [expr {[llength $flops] / 2}]
    set lower [lrange $flops 0 [expr {$half - 1}]]
    set upper [lrange $flops $half end]
    return [concat [serpentine $upper 1] [serpentine $lower 0]]
}

# Chain contents
set sizes {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend sizes [expr {$total / $chain_count + ($k < $total % $chain_count)}]
}
set main_first [expr {[lindex $sizes 0] - [llength $ring]}]
if {$main_first < 0} {
    utl::error FLW 932 "[llength $ring] ring_clk flops do not fit in one chain of [lindex $sizes 0]."
}
set head [loop_order [lrange $main 0 [expr {$main_first - 1}]]]
set ring [loop_order $ring]
lassign [lindex $ring 0] ring_first ring_x ring_y
set nearest 0
set best Inf
for {set index 0} {$index < [llength $head]} {incr index} {
    lassign [lindex $head $index] inst x y
    set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
    if {$distance < $best} {
        set best $distance
        set nearest $index
    }
}
set chains [list [concat [lrange $head 0 $nearest] [list lockup] $ring [list lockup] [lrange $head [expr {$nearest + 1}] end]]]
set start $main_first
for {set k 1} {$k < $chain_count} {incr k} {
    set end [expr {$start + [lindex $sizes $k]}]
    lappend chains [loop_order [lrange $main $start [expr {$end - 1}]]]
    set start $end
}

# Synchronizer stages
# A first stage is moved to just ahead of the flop that it feeds, so that no chain ends on one and its output
# reaches only the next stage of its own synchronizer.
set position [dict create]
for {set k 0} {$k < $chain_count} {incr k} {
    foreach flop [lindex $chains $k] {
        if {$flop ne "lockup"} {
            dict set position [lindex $flop 0] $k
        }
    }
}
foreach flop $flops {
    set inst [lindex $flop 0]
    if {![string match *first_stage* [$inst getName]]} continue
    set next ""
    foreach iterm [[output_net $inst Q] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [dict exists $position [$iterm getInst]]} {
            set next [$iterm getInst]
        }
    }
    if {$next eq ""} {
        utl::error FLW 933 "[$inst getName] feeds no flop."
    }
    set from [dict get $position $inst]
    set chain [lindex $chains $from]
    set entry [lsearch -exact -index 0 $chain $inst]
    set moved [lindex $chain $entry]
    lset chains $from [lreplace $chain $entry $entry]
    set to [dict get $position $next]
    set chain [lindex $chains $to]
    set chain [linsert $chain [lsearch -exact -index 0 $chain $next] $moved]
    lset chains $to $chain
    dict set position $inst $to
}

# Scan enable
set scan_enable [new_net scan_enable]
set port_box [[$block findBTerm scan_en] getBBox]
set x_west [expr {[[$block getCoreArea] xMin] + [ord::microns_to_dbu 5]}]
set buffer [new_instance sg13g2_buf_4 scan_enable_buffer $x_west [$port_box yMin]]
[$buffer findITerm A] connect [[$block findBTerm scan_en] getNet]
[$buffer findITerm X] connect $scan_enable
foreach flop $flops {
    [[lindex $flop 0] findITerm SCE] connect $scan_enable
}

# Stitching
# Every scan port gets its own buffer. The RTL ties scan_out low, and those tie cells are removed here.
set report [open $::env(REPORTS_DIR)/3_scan_chains.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
    set in_port [$block findBTerm "scan_in\[$k\]"]
    set out_port [$block findBTerm "scan_out\[$k\]"]
    set out_net [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
            odb::dbInst_destroy $tie
        }
    }

    set in_box [$in_port getBBox]
    set buffer [new_instance sg13g2_buf_2 scan_in_buffer_$k $x_west [$in_box yMin]]
    [$buffer findITerm A] connect [$in_port getNet]
    set data [new_net scan_data_$k]
    [$buffer findITerm X] connect $data

    set previous ""
    set flop_count 0
    set lockups 0
    foreach flop [lindex $chains $k] {
        if {$flop eq "lockup"} {
            # The latch is open while the launching flop's clock is low, so the flop behind it, on the other
            # tree, captures the bit that was shifted out on the edge before, whichever tree is later.
            set name [lindex {into_ring from_ring} $lockups]
            incr lockups
            set box [$previous getBBox]
            set latch [new_instance sg13g2_dllrq_1 scan_lockup_$name [$box xMax] [$box yMin]]
            set tie [new_instance sg13g2_tiehi scan_lockup_tie_$name [$box xMax] [$box yMax]]
            set tie_net [new_net scan_lockup_reset_$name]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $data
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            set data [output_net $latch Q]
            puts $report "chain $k lockup [$latch getName] after [$previous getName]"
            continue
        }
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $data
        set data [output_net $inst Q]
        set previous $inst
        incr flop_count
    }

    set out_box [$out_port getBBox]
    set buffer [new_instance sg13g2_buf_2 scan_out_buffer_$k $x_west [$out_box yMin]]
    [$buffer findITerm A] connect $data
    [$buffer findITerm X] connect $out_net

    set first [lindex [lindex $chains $k] 0 0]
    puts $report "chain $k flops $flop_count first [$first getName] last [$previous getName]"
}
close $report

set order [open $::env(REPORTS_DIR)/3_scan_order.txt w]
for {set k 0} {$k < $chain_count} {incr k} {
    foreach flop [lindex $chains $k] {
        puts $order "$k [expr {$flop eq "lockup" ? "lockup" : [[lindex $flop 0] getName]}]"
    }
}
close $order

global_connect
utl::info FLW 934 "Stitched $total flops into $chain_count chains of [lindex $sizes end] to [lindex $sizes 0]."
