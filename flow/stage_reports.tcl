# Clock arrival at the registers
# Each register's latency is midway between its early and late arrival, as signoff takes it, and SRAMs are left
# out. Insertion is the latest register and skew the spread, per clock and corner.
proc write_clock_report {path} {
    set report [open $path w]
    puts $report [format "%-9s %-6s %9s %9s %9s %9s %7s" clock corner registers insertion mean earliest skew]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {clock pins} $all {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend times $corner $time
            }
        }
        dict for {corner values} $times {
            set latest [tcl::mathfunc::max {*}$values]
            set earliest [tcl::mathfunc::min {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "%-9s %-6s %9d %9.3f %9.3f %9.3f %7.3f" $clock $corner [llength $values] \
                [expr {$latest * 1e9}] [expr {$mean * 1e9}] [expr {$earliest * 1e9}] \
                [expr {($latest - $earliest) * 1e9}]]
        }
    }
    close $report
}

proc write_timing_report {path} {
    set report [open $path w]
    puts $report "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
    puts $report "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
    puts $report "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
    puts $report "total negative hold slack [format %.3f [sta::total_negative_slack -min]] ns"
    close $report
}
