# Timing of one sign-off mode on a stage's database, at the slow and fast corners
# Repair works on the flow's own constraints, which leave the test controls free. Each mode's own file is read
# here in a session of its own, as sign-off reads it. MODE_JUDGE=1 fails the stage on a negative slack.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MODE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$mode.sdc

# Parasitics
# Estimates take the wires as the clock tree step scales them. A routed database takes the SPEF of each corner.
if {$::env(MODE_PARASITICS) eq "estimate"} {
    source $::env(PROJECT_ROOT)/flow/wire_rc.tcl
    scale_wire_capacitance slow 1.12
    scale_wire_capacitance fast 0.88
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} spef $::env(MODE_PARASITICS) {
        read_spef -corner $corner $spef
    }
}

# Worst slack at each corner
set stem $::env(REPORTS_DIR)/$::env(MODE_STAGE)_timing_$mode
set report [open $stem.txt w]
set failures {}
foreach corner {slow fast} {
    foreach {kind side} {setup max hold min} {
        set slack [sta::worst_slack -corner $corner -$side]
        set ends [llength [find_timing_paths -path_delay $side -corner $corner -slack_max 0.0 \
            -group_path_count 100000 -endpoint_path_count 1]]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            lappend failures "$mode $corner: no $kind slack"
            continue
        }
        puts $report [format "%-8s %-6s %-5s %8.3f ns  %d endpoints below zero" $mode $corner $kind $slack $ends]
        if {$::env(MODE_JUDGE) && $slack < 0} {
            lappend failures "$mode $corner: worst $kind slack [format %.3f $slack] ns"
        }
    }
}
close $report

set status [open $stem.status w]
if {[llength $failures]} {
    foreach failure $failures {
        puts "MODE TIMING FAIL: $failure"
        puts $status $failure
    }
} else {
    puts $status PASS
}
close $status
