# Constraint check of one SDC on the placed design, at the slow corner
# Writes CHECK_NAME.status (PASS or the failures) and a timing report beside it.

set name $::env(CHECK_NAME)
set status_file $::env(REPORTS_DIR)/3_check_$name.status
set failures {}

set odb $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
    set odb $::env(CHECK_ODB)
}
read_db $odb
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Empty queries
# OpenSTA only warns when a name matches nothing, so every query that the SDC makes fails here instead.
namespace eval ::strict {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::strict::$command
    proc ::$command args [string map [list COMMAND $command] {
        set found [::strict::COMMAND {*}$args]
        if {![llength $found]} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    lappend failures "$::env(CHECK_SDC): $message"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::strict::$command ::$command
}

# Unconstrained endpoints and other setup faults
# Scan pins of flops that are not stitched yet have no net, and an asynchronous input needs no input delay where a
# set_max_delay bounds its paths. Both are left out, and so are the spare registers' clock pins while they sit on
# their cluster's tie net. The database escapes brackets in names and the timer does not.
estimate_parasitics -placement
with_output_to_variable setup_text {check_setup -verbose}
set loose {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getNet] eq "NULL" && [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend loose [string map {\\ {}} [$inst getName]]/[$mterm getName]
        }
        if {[string match spare_*_reg [$inst getName]] && [$mterm getName] eq "CLK" && [$iterm getNet] ne "NULL"
            && [string match spare_*_tie*_net [[$iterm getNet] getName]]} {
            lappend loose [$inst getName]/CLK
        }
    }
}
set loose [lsort $loose]
set heading ""
set faults {}
foreach line [split $setup_text "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} continue
    set item [string trim $line]
    if {$item eq "" || [lsearch -sorted -exact $loose $item] >= 0} continue
    if {[string match "*missing set_input_delay*" $heading]
        && [llength [find_timing_paths -from [get_ports $item] -path_delay max]]} continue
    lappend faults "$heading: $item"
}
if {[llength $faults]} {
    lappend failures "check_setup: [llength $faults] items, first: [join [lrange $faults 0 4] {; }]"
}

# Timing at the slow corner
set report [open $::env(REPORTS_DIR)/3_timing_$name.txt w]
puts $report "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $report "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
puts $report "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
puts $report ""
puts $report [format "%-9s %-60s %s" slack startpoint endpoint]
foreach path [lrange [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9] {
    puts $report [format "%-9.3f %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

set status [open $status_file w]
if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAIL: $failure"
        puts $status $failure
    }
} else {
    puts $status PASS
}
close $status
