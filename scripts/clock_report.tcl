# Clock insertion delay and skew at register clock pins, slow corner

proc fail {message} {
    puts "clock_report: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

set odb [setting ODB ""]
set sdc [setting SDC ""]
set clock_name [setting CLOCK clk]
set insertion_limit [setting INSERTION_LIMIT 2.5]
set skew_limit [setting SKEW_LIMIT 0.2]
set pdk [setting PDK_ROOT ""]

# Slow-corner libraries
# The cells' Liberty is the flow platform's, as in the flow and in sign-off. The kit's own copy is a later
# revision, whose pin capacitance ranges made one path of the decision unit 0.32 ns slower after the tree.
set libraries [list [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    lappend libraries $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach path [concat $libraries [list $odb $sdc]] {
    if {![file exists $path]} {
        fail "missing input $path"
    }
}
foreach library $libraries {
    read_liberty $library
}
read_db $odb

# The constraints propagate the clocks only once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        fail "missing input $::env(SPEF)"
    }
    # Sign-off writes a flat layout's names with '|' as the divider when a name holds a slash.
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
    set parasitics "extracted ($::env(SPEF))"
} else {
    set wire_rc [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
    if {![file exists $wire_rc]} {
        fail "missing input $wire_rc"
    }
    source $wire_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Arrivals
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
    fail "no clock $clock_name in $sdc"
}
set source_pins [get_property $clock sources]
if {[llength $source_pins] != 1} {
    fail "clock $clock_name has [llength $source_pins] source pins"
}

# Arrivals are searched on demand, so one timing report runs first.
report_worst_slack -max

proc rise_arrival {pin} {
    foreach vertex [$pin vertices] {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$path ne "NULL"} {
            return [sta::time_sta_ui [$path arrival]]
        }
    }
    return ""
}

set origin [rise_arrival [lindex $source_pins 0]]
if {$origin eq ""} {
    set origin 0.0
}
set sinks [all_registers -clock $clock_name -clock_pins]
if {[llength $sinks] == 0} {
    fail "no register clock pins on $clock_name"
}
# A net that clocks hundreds of registers means that the tree has not been built.
array set net_sinks {}
foreach pin $sinks {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[info exists net_sinks($net)]} {
        incr net_sinks($net)
    } else {
        set net_sinks($net) 1
    }
}
foreach net [array names net_sinks] {
    if {$net_sinks($net) > 200} {
        fail "net $net clocks $net_sinks($net) registers, so $odb holds no clock tree"
    }
}

set unclocked {}
set delays {}
foreach pin $sinks {
    set arrival [rise_arrival $pin]
    if {$arrival eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend delays [list [expr {$arrival - $origin}] [get_full_name $pin]]
}
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins have no arrival, first [lindex $unclocked 0]"
}

# Figures
set delays [lsort -real -index 0 $delays]
set earliest [lindex $delays 0]
set latest [lindex $delays end]
set total 0.0
foreach entry $delays {
    set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $delays]}]
set maximum [lindex $latest 0]
set skew [expr {$maximum - [lindex $earliest 0]}]

puts "database     $odb"
puts "parasitics   $parasitics"
puts "clock        $clock_name, [llength $delays] register clock pins, slow corner"
puts [format "insertion    max %.3f ns, mean %.3f ns, min %.3f ns (limit %.2f ns)" \
    $maximum $mean [lindex $earliest 0] $insertion_limit]
puts [format "skew         %.3f ns (limit %.3f ns)" $skew $skew_limit]
puts [format "latest       %.3f ns  %s" $maximum [lindex $latest 1]]
puts [format "earliest     %.3f ns  %s" [lindex $earliest 0] [lindex $earliest 1]]

if {[setting JUDGE 1] eq "0"} {
    puts "not judged: estimate"
    exit 0
}

set failed 0
if {$maximum > $insertion_limit} {
    puts [format "FAIL insertion delay %.3f ns is over %.2f ns" $maximum $insertion_limit]
    set failed 1
}
if {$skew > $skew_limit} {
    puts [format "FAIL skew %.3f ns is over %.3f ns" $skew $skew_limit]
    set failed 1
}
if {$failed} {
    exit 1
}
puts PASS
exit 0
