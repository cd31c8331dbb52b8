# Hold slack of every endpoint at the fast corner, as the repair after the tree estimates it

proc fail {message} {
    puts "hold_gap: $message"
    exit 1
}

foreach name {ODB SDC OUTPUT PDK_ROOT FLOW_HOME PROJECT_ROOT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
# Both corners are loaded, as in the flow, whose multi-corner view of the fast corner is what repair acted on.
set pdk $::env(PDK_ROOT)
set corners {slow 1p08V_125C 1p08V_125C fast 1p32V_m40C 1p32V_m55C}
define_corners slow fast
foreach {corner cells macros} $corners {
    # The cells' Liberty is the flow platform's, which the flow and sign-off read, not the kit's later revision.
    set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${corner}_${cells}.lib]
    foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
        lappend libraries $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${corner}_${macros}.lib
    }
    foreach path $libraries {
        if {![file exists $path]} {
            fail "missing input $path"
        }
        read_liberty -corner $corner $path
    }
}
foreach path [list $::env(ODB) $::env(SDC)] {
    if {![file exists $path]} {
        fail "missing input $path"
    }
}
read_db $::env(ODB)

# Wires as the repair after the tree sees them: the platform's layers and vias, then the flow's scaling
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source $::env(PROJECT_ROOT)/flow/wire_rc.tcl
scale_wire_capacitance slow 1.12
scale_wire_capacitance fast 0.88
estimate_parasitics -placement

# The port budgets follow the mean clock arrival, so the constraints come after the wires.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set output [open $::env(OUTPUT) w]
set count 0
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 1.0 \
        -group_path_count 1000000 -endpoint_path_count 1] {
    puts $output "[get_full_name [$path_end pin]]\t[sta::format_time [$path_end slack] 6]"
    incr count
}
close $output
if {$count == 0} {
    fail "no endpoint under 1 ns of hold slack"
}
puts "hold_gap: $count endpoints written to $::env(OUTPUT)"
exit 0
