# Standard-cell power at full load, quarter load and idle, from simulated activity

proc fail {message} {
    puts "power: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc require {path} {
    if {![file exists $path]} {
        fail "missing input $path"
    }
    return $path
}

set odb [require [setting ODB]]
set sdc [require [setting SDC]]
set activity [setting ACTIVITY_DIR]
set scope [setting ACTIVITY_SCOPE]
set pdk [setting PDK_ROOT]
set loads {full quarter idle}
set limits {idle 0.15 quarter 0.40}

# Typical-corner libraries, as for the power figures of the hand-off
set libraries [list [require $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]]
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libraries [require $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib]
}
foreach load $loads {
    require $activity/$load.saif
}
foreach library $libraries {
    read_liberty $library
}
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc

# Parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef [require $::env(SPEF)]
    set parasitics "extracted ($::env(SPEF))"
} else {
    set flow_home /opt/orfs/flow
    if {[info exists ::env(FLOW_HOME)]} {
        set flow_home $::env(FLOW_HOME)
    }
    source [require $flow_home/platforms/ihp-sg13g2/setRC.tcl]
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The flat list holds internal, switching, leakage and total power for the design, then for the
# sequential, combinational, clock, macro and pad groups.
proc cell_power {} {
    set figures [sta::design_power [sta::cmd_scene]]
    if {[llength $figures] != 24} {
        fail "unexpected power figures: $figures"
    }
    return [expr {[lindex $figures 3] - [lindex $figures 19] - [lindex $figures 23]}]
}

puts "database     $odb"
puts "parasitics   $parasitics"
puts "activity     $activity (scope $scope)"
foreach load $loads {
    read_saif -scope $scope $activity/$load.saif
    set power($load) [cell_power]
    puts [format "%-12s %.3f mW" $load [expr {1e3 * $power($load)}]]
}
report_activity_annotation
if {$power(full) <= 0} {
    fail "full-load power is zero"
}

set failed 0
foreach {load limit} $limits {
    set ratio [expr {$power($load) / $power(full)}]
    puts [format "%-12s %.1f %% of full load (limit %.0f %%)" $load [expr {100 * $ratio}] [expr {100 * $limit}]]
    if {$ratio > $limit} {
        puts [format "FAIL %s power is %.1f %% of full load, over %.0f %%" $load [expr {100 * $ratio}] \
            [expr {100 * $limit}]]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts PASS
exit 0
