# Scan chain trace, from each scan_in[k] through buffers, delay cells and lockup latches to scan_out[k]
# Writes 3_check_scan.status (PASS or the failures).
set odb $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}
read_db $odb
set block [ord::get_db_block]
set failures {}

# Scan data loads of a net, seen through buffers and delay cells
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName]]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend found [list flop $inst]
                } elseif {$master eq "sg13g2_dllrq_1" && $pin eq "D"} {
                    lappend found [list latch $inst]
                } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                    lappend next [[$inst findITerm X] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

set lengths {}
set seen [dict create]
for {set k 0} {$k < 8} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL"} {
        lappend failures "scan_in\[$k\] is missing"
        continue
    }
    set net [$port getNet]
    set count 0
    set last ""
    set ended ""
    while {$ended eq ""} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            set ended "a fork or a dead end after [expr {$last eq {} ? {the port} : [$last getName]}]"
            break
        }
        lassign [lindex $loads 0] kind item
        switch $kind {
            port {
                set ended $item
            }
            latch {
                set net [[$item findITerm Q] getNet]
            }
            flop {
                if {[dict exists $seen $item]} {
                    set ended "a loop at [$item getName]"
                    break
                }
                dict set seen $item $k
                incr count
                set last $item
                set net [[$item findITerm Q] getNet]
            }
        }
    }
    if {$ended ne "scan_out\[$k\]"} {
        lappend failures "chain $k ends at $ended"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        lappend failures "chain $k ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $count
}

set flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
    }
}
if {[dict size $seen] != $flops} {
    lappend failures "[dict size $seen] of $flops scan flops are on a chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
    lappend failures "chain lengths $lengths differ by more than 10%"
}
puts "scan chains: $lengths"

set status [open $::env(REPORTS_DIR)/3_check_scan.status w]
if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAIL: $failure"
        puts $status $failure
    }
} else {
    puts $status PASS
}
close $status
