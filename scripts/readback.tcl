# Read-back of the abstract and one mode's timing view at one corner, with the block placed in a small test top

set script_name readback
source [file join [file dirname [info script]] inputs.tcl]

set name [setting DESIGN_NAME]
set lef [require [setting LEF]]
set liberty [require [setting LIBERTY]]
set corner [setting CORNER]
set mode [setting MODE]
set clocks [setting CLOCKS]
set figures [setting FIGURES]
set work [file dirname $figures]
set platform [setting FLOW_HOME]/platforms/ihp-sg13g2
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
if {![dict exists $corners $corner]} {
    fail "unknown corner $corner, expected one of [dict keys $corners]"
}
set margin 100.0

# Libraries as the chip reads them
read_lef [require $platform/lef/sg13g2_tech.lef]
read_lef [require $platform/lef/sg13g2_stdcell.lef]
read_lef $lef
read_liberty [require $platform/lib/sg13g2_stdcell_[dict get $corners $corner].lib]
read_liberty $liberty

set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
    fail "$lef holds no macro $name"
}

# Ports of the abstract, buses gathered by base name
set buses {}
set supplies {}
foreach mterm [$master getMTerms] {
    set port [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $mterm
        continue
    }
    set direction [dict get {INPUT input OUTPUT output INOUT inout} [$mterm getIoType]]
    if {[regexp {^(.+)\[(\d+)\]$} $port -> base bit]} {
        dict lappend buses $base [list $direction $bit]
    } else {
        dict lappend buses $port [list $direction {}]
    }
}

# Test top
set top readback_top
set verilog $work/${top}_${mode}_$corner.v
set stream [open $verilog w]
puts $stream "module $top ([join [dict keys $buses] {, }]);"
set connections {}
dict for {base bits} $buses {
    set direction [lindex $bits 0 0]
    if {[lindex $bits 0 1] eq ""} {
        puts $stream "  $direction $base;"
    } else {
        set indices [lmap bit $bits {lindex $bit 1}]
        puts $stream "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $base;"
    }
    lappend connections "    .$base\($base\)"
}
puts $stream "  $name block (\n[join $connections ",\n"]\n  );"
puts $stream "endmodule"
close $stream
read_verilog $verilog
link_design $top

# The block sits a margin in from the test top's corner, so every edge of the block is inside the die.
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
initialize_floorplan -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] -site CoreSite
set block [ord::get_db_block]
set instance [$block findInst block]
$instance setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$instance setPlacementStatus FIRM
set outline [$instance getBBox]

set output [open $figures w]
puts $output [join [list size $name $width $height] \t]

# Pins by edge and layer, in the block's own coordinates
proc microns {value} {
    format %.3f [ord::dbu_to_microns $value]
}

foreach iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    set port [$mterm getName]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $shapes]} {
        fail "pin $port has no shape in $lef"
    }

    # Supply straps are listed shape by shape.
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach shape $shapes {
            lassign $shape layer x_low y_low x_high y_high
            puts $output [join [list strap $port $layer [microns $x_low] [microns $y_low] [microns $x_high] \
                [microns $y_high]] \t]
        }
        continue
    }

    set box [$iterm getBBox]
    set edges {}
    if {[$box xMin] == [$outline xMin]} { lappend edges west }
    if {[$box xMax] == [$outline xMax]} { lappend edges east }
    if {[$box yMin] == [$outline yMin]} { lappend edges south }
    if {[$box yMax] == [$outline yMax]} { lappend edges north }
    if {![llength $edges]} {
        set edges inside
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    puts $output [join [list pin $port [join $edges ,] [join $layers ,] \
        [microns [expr {[$box xMin] - [$outline xMin]}]] [microns [expr {[$box yMin] - [$outline yMin]}]] \
        [microns [expr {[$box xMax] - [$outline xMin]}]] [microns [expr {[$box yMax] - [$outline yMin]}]]] \t]
}

# Port timing
# The clocks have the mode's periods and edges and reach the block's pins with no latency or uncertainty. Every
# other port is constrained at zero, so each figure is the view's own value at the block's pin: setup and hold from
# the check arcs, clock-to-output from the output arcs at the load that the block's constraints assume. The clocks
# are propagated, as at the chip's sign-off. With ideal clocks OpenSTA takes the view's clock tree path off the
# output arcs, which is measured at the end.
dict for {clock shape} $clocks {
    lassign $shape period rise fall
    create_clock -name $clock -period $period -waveform [list $rise $fall] [get_ports $clock]
}
set_propagated_clock [all_clocks]
set load 0.010
foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {[dict exists $clocks $port_name]} {
        continue
    }
    set clock [expr {[string match ring_in_* $port_name] || [string match ring_out_* $port_name] \
        || $port_name eq "ring_rst_n" ? "ring_clk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
        set_load $load $port
    }
}

# Path groups are by capture clock, so each clock that checks the port gives its own worst end.
proc worst_ends {side args} {
    return [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
}

proc name_of_clock {end} {
    set clock [$end target_clk]
    if {$clock eq "NULL" || $clock eq ""} {
        return -
    }
    return [get_full_name $clock]
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# The launch edge is the clock's first rise, which is taken off each output's arrival.
proc rise_of {clock} {
    global clocks
    return [expr {[lindex [dict get $clocks $clock] 1] * 1e-9}]
}

foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if {[dict exists $clocks $port_name]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set pin [get_pins block/$port_name]
        foreach side {max min} figure {setup hold} {
            set found 0
            foreach end [worst_ends $side -from $port -to $pin] {
                if {![$end is_check]} {
                    continue
                }
                puts $output [join [list timing $port_name [name_of_clock $end] $figure [ns [$end margin]]] \t]
                set found 1
            }
            if {!$found} {
                puts $output [join [list none $port_name $figure] \t]
            }
        }
    } else {
        foreach side {max min} figure {clock_to_output_max clock_to_output_min} {
            set found 0
            foreach clock [dict keys $clocks] {
                foreach end [worst_ends $side -from [get_clocks $clock] -to $port] {
                    set arrival [expr {[$end data_arrival_time] - [rise_of $clock]}]
                    puts $output [join [list timing $port_name $clock $figure [ns $arrival]] \t]
                    set found 1
                }
            }
            if {!$found} {
                puts $output [join [list none $port_name $figure] \t]
            }
        }
    }
}

# Outputs with ideal clocks
unset_propagated_clock [all_clocks]
foreach port [get_ports *] {
    if {[get_property $port direction] ne "output"} {
        continue
    }
    foreach clock [dict keys $clocks] {
        foreach end [worst_ends max -from [get_clocks $clock] -to $port] {
            set arrival [expr {[$end data_arrival_time] - [rise_of $clock]}]
            puts $output [join [list timing [get_full_name $port] $clock clock_to_output_ideal [ns $arrival]] \t]
        }
    }
}

close $output
puts "readback: $mode $corner figures in $figures"
exit 0
