# Standard-cell and SRAM power at each load and one corner, from simulated activity

set script_name power
source [file join [file dirname [info script]] inputs.tcl]

set odb [require [setting ODB]]
set sdc [require [setting SDC]]
set spef [require [setting SPEF]]
set activity [setting ACTIVITY_DIR]
set scope [setting ACTIVITY_SCOPE]
set pdk [setting PDK_ROOT]
set flow_home [setting FLOW_HOME]
set corner [setting CORNER]
set loads {sustained full quarter idle}
set limits {idle 0.15 quarter 0.40}

# Libraries of the corner
# The SRAM views give one fixed energy per access and pin state, with no slew or load dependence, so their
# figures are estimates at every corner.
set corners {typ typ_1p20V_25C slow slow_1p08V_125C}
if {![dict exists $corners $corner]} {
    fail "unknown corner $corner, expected one of [dict keys $corners]"
}
set condition [dict get $corners $corner]
set libraries [list [require $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$condition.lib]]
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libraries [require $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$condition.lib]
}
foreach load $loads {
    require $activity/$load.saif
}

# Design
foreach library $libraries {
    read_liberty $library
}
read_db $odb
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef

# The flat list holds internal, switching, leakage and total power for the whole design, then for the
# sequential, combinational, clock, macro and pad groups. The clock group holds the buffers, inverters and
# clock gates of the trees with their nets; the flops' own clock pins count as sequential.
proc groups {} {
    set figures [sta::design_power [sta::cmd_scene]]
    if {[llength $figures] != 24} {
        fail "unexpected power figures: $figures"
    }
    foreach value $figures {
        if {![string is double -strict $value] || $value < 0} {
            fail "unexpected power figures: $figures"
        }
    }
    set result {}
    foreach group {design sequential combinational clock macro pad} first {0 4 8 12 16 20} {
        dict set result $group [lrange $figures $first [expr {$first + 3}]]
    }
    return $result
}

# Every load must annotate nearly every pin, or the figure falls back to default activities.
proc check_annotation {load} {
    with_output_to_variable text { report_activity_annotation }
    if {![regexp -line {^saif\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> missing]} {
        fail "no activity annotation for $load:\n$text"
    }
    if {$annotated == 0 || $missing > 0.01 * ($annotated + $missing)} {
        fail "$load activity annotates $annotated pins and misses $missing"
    }
    return [list $annotated $missing]
}

# Clock network by level
# Each buffer, inverter or gate whose output carries a clock is put in a level by its name: the spine's own cells
# are named by flow/clock_spine.tcl and its padding by flow/clock_spine_balance.tcl, and everything else that the
# tree builder, the splits and the ECO add counts as tree and leaves.
proc clock_level {name master} {
    if {$master eq "sg13g2_slgcp_1"} {
        return gates
    }
    if {[regexp {^clock_(input_buffer|trunk_|spine_)} $name]} {
        return "trunk and spine"
    }
    if {[regexp {^clock_(tap|gate_feed|nested_feed)_} $name]} {
        return "taps and feeds"
    }
    if {[regexp {^clock_pad_|delay} $name]} {
        return balance
    }
    return "tree and leaves"
}
set clock_levels {"trunk and spine" "taps and feeds" "tree and leaves" balance gates}
set clock_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|inv_|slgcp_|dlygate)} $master]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    lappend clock_cells [list [sta::find_instance [$inst getName]] [clock_level [$inst getName] $master]]
}
if {[llength $clock_cells] == 0} {
    fail "no clock buffers or gates found"
}

proc clock_level_power {} {
    set result [dict create]
    foreach level $::clock_levels {
        dict set result $level [list 0 0.0]
    }
    foreach entry $::clock_cells {
        lassign $entry inst level
        lassign [dict get $result $level] count total
        dict set result $level [list [incr count] [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]]
    }
    return $result
}

# Spare cells
# They are left out of the standard-cell figures and listed apart. Their inputs are tied, so they draw leakage only.
set spare_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_x\d+_y\d+_} [$inst getName]]} {
        lappend spare_cells [sta::find_instance [$inst getName]]
    }
}

proc spare_power {} {
    set total {0.0 0.0 0.0 0.0}
    foreach inst $::spare_cells {
        set total [lmap sum $total value [sta::instance_power $inst [sta::cmd_scene]] {expr {$sum + $value}}]
    }
    return $total
}

proc milliwatts {value} {
    format %.3f [expr {1e3 * $value}]
}

puts "corner       $condition"
puts "database     $odb"
puts "parasitics   $spef"
puts "activity     $activity (scope $scope)"
foreach library $libraries {
    puts "library      $library"
}

set table {}
set spare_table {}
foreach load $loads {
    read_saif -scope $scope $activity/$load.saif
    set annotation($load) [check_annotation $load]
    set result [groups]
    set spares [spare_power]
    set cells {}
    foreach index {0 1 2 3} {
        lappend cells [expr {[lindex [dict get $result design] $index] - [lindex [dict get $result macro] $index] \
            - [lindex [dict get $result pad] $index] - [lindex $spares $index]}]
    }
    lappend spare_table [list $load {*}[lmap value $spares {format %.3f [expr {1e6 * $value}]}]]
    set power($load) [lindex $cells 3]
    set levels($load) [clock_level_power]
    set clock [lindex [dict get $result clock] 3]
    set share [expr {$power($load) > 0 ? 100.0 * $clock / $power($load) : 0.0}]
    lappend table [list $load {*}[lmap value $cells {milliwatts $value}] [milliwatts $clock] [format %.1f $share] \
        {*}[lmap value [dict get $result macro] {milliwatts $value}]]
}

# Table
puts ""
puts "Power in mW. The SRAM figures are estimates from the fixed energies of their views."
puts [format "%-10s %31s %-9s %9s %6s   %-9s %28s" "" "standard cells" "" "clock" "" "SRAMs" ""]
puts [format "%-10s %9s %9s %9s %9s %9s %6s   %9s %9s %9s %9s" load internal switching leakage total tree share \
    internal switching leakage total]
foreach row $table {
    puts [format "%-10s %9s %9s %9s %9s %9s %5s%%   %9s %9s %9s %9s" {*}$row]
}
puts ""
puts "Spare cells, [llength $spare_cells] of them, not in the standard-cell figures, uW"
puts [format "%-10s %9s %9s %9s %9s" load internal switching leakage total]
foreach row $spare_table {
    puts [format "%-10s %9s %9s %9s %9s" {*}$row]
}
puts ""
if {$power(full) <= 0} {
    fail "full-load power is zero"
}

puts "Clock network by level, mW (cells)"
puts [format "%-10s %18s %18s %18s %18s %18s" load {*}$clock_levels]
foreach load $loads {
    set row [list $load]
    foreach level $clock_levels {
        lassign [dict get $levels($load) $level] count total
        lappend row [format "%.3f (%d)" [expr {1e3 * $total}] $count]
    }
    puts [format "%-10s %18s %18s %18s %18s %18s" {*}$row]
}
puts ""

set failed 0
foreach load $loads {
    puts [format "%-10s %5.1f %% of full load, %d pins annotated, %d not" $load \
        [expr {100 * $power($load) / $power(full)}] {*}$annotation($load)]
}
foreach {load limit} $limits {
    set ratio [expr {$power($load) / $power(full)}]
    if {$ratio > $limit} {
        puts [format "FAIL %s %s power is %.1f %% of full load, over %.0f %%" $condition $load [expr {100 * $ratio}] \
            [expr {100 * $limit}]]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "PASS $condition"
exit 0
