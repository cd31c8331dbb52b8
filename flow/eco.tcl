# Timing and electrical ECO on the routed block
# Mends the misses that remain against extracted wires, places only the new and resized cells, routes only the
# nets that they touch and writes the result as the fill stage of its own flow variant, from which ORFS makes the
# final report, netlist and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE)/6_final.odb
# The flow's own constraints, without the extra hold margin that the clock tree step puts on the SRAM clock pins
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

proc eco_setting {name default} {
    if {[env_var_exists_and_non_empty $name]} {
        return $::env($name)
    }
    return $default
}

# Extraction as sign-off makes it
# The routed wires are extracted with the kit's rules, with each cut at the resistance that the technology LEF
# states (the platform's wire settings put vias at a tenth of it), and read into each corner with the capacitance
# scaled as sign-off scales it: 1.12 at the slow corner and 0.88 at the fast one. With one nominal SPEF in every
# corner, release 1.0's ECO read -0.006 ns of hold at the slow corner where sign-off read +0.010 ns.
# Extraction writes every wire again in its own order, as long paths with turns, junctions and vias. The detailed
# router reads only its own form, one segment to a path: it then joins a turn with the truncated end of a stub
# into a slanted wire (DRT-1010) and misreads the rest into several hundred thousand shorts. Each net's wire is
# kept as its global wire during extraction and put back after it.
set cut_resistances [dict create]
set layer ""
foreach line [split [read [open $::env(TECH_LEF)]] "\n"] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE ([0-9.eE+-]+)} $line -> ohms]} {
        dict set cut_resistances $layer $ohms
    } elseif {[regexp "^END $layer\\s*$" $line]} {
        set layer ""
    }
}
if {[dict size $cut_resistances] == 0} {
    utl::error FLW 979 "No cut resistances in $::env(TECH_LEF)."
}
set capacitance_scales {slow 1.12 fast 0.88 typ 1}

define_process_corner -ext_model_index 0 X
proc extracted_timing {stem} {
    dict for {name ohms} $::cut_resistances {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            [odb::dbWire_create $net 1] append $wire
        }
    }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    foreach net [$::block getNets] {
        set copy [$net getGlobalWire]
        if {$copy ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            [odb::dbWire_create $net] append $copy
            odb::dbWire_destroy $copy
        }
    }
    set spef $::env(RESULTS_DIR)/$stem.spef
    write_spef $spef
    set text [read [open $spef]]
    foreach corner $::env(CORNERS) {
        set corner_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
        set channel [open $corner_spef w]
        puts -nonewline $channel [regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT [dict get $::capacitance_scales $corner] PF"]
        close $channel
        read_spef -corner $corner $corner_spef
        puts "$stem $corner: worst setup [format %.3f [sta::worst_slack -corner $corner -max]] ns,\
            hold [format %.3f [sta::worst_slack -corner $corner -min]] ns"
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc worst_slack_corner_pin {pin corner min_max} {
    set ends [find_timing_paths -to $pin -path_delay $min_max -corner $corner -group_path_count 1]
    if {[llength $ends] == 0} {
        return ""
    }
    return [[lindex $ends 0] slack]
}

source $::env(PROJECT_ROOT)/flow/clock_connectivity.tcl
source $::env(PROJECT_ROOT)/flow/eco_route.tcl

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [$iterm getId]
    }
    foreach bterm [$net getBTerms] {
        lappend pins b[$bterm getId]
    }
    return [lsort $pins]
}
extracted_timing 6_eco_before

# Starting point
# Cells are recorded by id with master and location, and nets by their pins, so that every net whose pins
# changed or moved can be found after the edits.
remove_fillers
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getId] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getPlacementStatus]]
}
set old_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set old_nets [$net getId] [net_pins $net]
    }
}

# The global router keeps its state across the edits, so that only the changed nets get new guides.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Logic edits
# ECO_EDITS names a script of connection changes, such as a fix on spare cells, made before the repairs below.
if {[env_var_exists_and_non_empty ECO_EDITS]} {
    source $::env(ECO_EDITS)
}

# Slew and capacitance
# Fanout is left to the flow: this session counts antenna diodes as loads, which sign-off sets aside, and repair
# then buffers nets that pass (14 on route-05).
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    repair_design -max_utilization 80
}

# Register clock pins over sign-off's slew limit
# Sign-off holds every register clock pin to 150 ps at the typical corner, which the flow does not time. The tree
# builder left two registers on a leaf net about 1 mm from its driver in route-06, at 0.19 ns. Pins over
# ECO_CLOCK_SLEW (ns) at the typical corner get a clock buffer of their own at their centre.
proc typical_slew {pin} {
    array set keys {-corner typ}
    set scenes [sta::parse_scenes_or_all keys]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach transition {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $transition $scenes max 0 6])}]
        }
    }
    return $worst
}
set clock_slew [eco_setting ECO_CLOCK_SLEW 0.14]
set clock_buffer [eco_setting ECO_CLOCK_BUFFER sg13g2_buf_8]
set clock_index 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set slow_pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isSequential]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[typical_slew $pin] > $clock_slew} {
            lappend slow_pins $pin
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {[llength $slow_pins] == 0} continue
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $slow_pins]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $slow_pins]}]]
    insert_buffer -load_pins $slow_pins -buffer_cell $clock_buffer -location [list $x $y] \
        -buffer_name eco_clock_$clock_index -net_name eco_clock_net_$clock_index
    [[sta::sta_to_db_pin [lindex $slow_pins 0]] getNet] setSigType CLOCK
    utl::info FLW 977 "[$net getName]: [llength $slow_pins] register clock pins over $clock_slew ns get\
        buffer eco_clock_$clock_index."
    incr clock_index
}
utl::info FLW 978 "Put $clock_index clock buffers in front of register clock pins over the slew limit."

# Setup
set setup_margin [eco_setting ECO_SETUP_MARGIN 0.0]
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -max_passes 5 \
        -max_repairs_per_pass 20 -repair_tns 10
}

# Hold
# Each endpoint that misses the hold target at the fast corner gets a delay cell, if it has room for one at the
# slow corner. Sign-off reads the fast corner with 0.88 times the extracted capacitance, so the target covers the
# difference. A path end lives only until the next search, so the endpoints are collected first.
set hold_margin [eco_setting ECO_HOLD_MARGIN 0.03]
set delay_cell [eco_setting ECO_DELAY_CELL sg13g2_dlygate4sd1_1]
set max_cells 200
set misses {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
        -group_path_count 100000 -endpoint_path_count 1] {
    lappend misses [get_full_name [$path_end pin]] [$path_end slack]
}
set targets {}
foreach {name hold} $misses {
    set setup [worst_slack_corner_pin [get_pins $name] slow max]
    # The delay cell adds 0.18 to 0.46 ns at the slow corner on light loads.
    if {$setup eq "" || $setup < 0.5e-9} {
        utl::warn FLW 972 "Endpoint $name holds by [sta::format_time $hold 3] ns but has only\
            [expr {$setup eq "" ? "no" : [sta::format_time $setup 3]}] ns of setup slack; left as it is."
        continue
    }
    lappend targets $name
    puts "endpoint $name: hold [sta::format_time $hold 3] ns (fast), setup [sta::format_time $setup 3] ns (slow)"
}
if {[llength $targets] > $max_cells} {
    utl::error FLW 973 "[llength $targets] endpoints miss hold, more than the $max_cells this ECO is\
        meant for."
}
set index 0
foreach name $targets {
    set pin [get_pins $name]
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    insert_buffer -load_pins $pin -buffer_cell $delay_cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
}
utl::info FLW 974 "Put $index delay cells ($delay_cell) in front of endpoints that missed hold."

# Placement of the new and resized cells
set changed_cells {}
foreach inst [$block getInsts] {
    set id [$inst getId]
    if {![dict exists $old_cells $id] || [lindex [dict get $old_cells $id] 0] ne [[$inst getMaster] getName]} {
        lappend changed_cells $inst
    } else {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getId]]} {
        $inst setPlacementStatus [lindex [dict get $old_cells [$inst getId]] 3]
    }
}
check_placement

set added [dict create]
foreach inst $changed_cells {
    if {![dict exists $old_cells [$inst getId]]} {
        dict incr added [[$inst getMaster] getName]
    }
}
utl::info FLW 976 "[llength $changed_cells] cells new or resized; added: $added"

# Nets to route again
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set id [$net getId]
    set moved [expr {![dict exists $old_nets $id] || [dict get $old_nets $id] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$moved} break
        set inst [$iterm getInst]
        set old [dict get $old_cells [$inst getId]]
        set moved [expr {[lrange $old 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]}]
    }
    if {$moved} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
utl::info FLW 975 "Removed the wires of $touched changed nets."
global_route -end_incremental

# Detailed routing of the changed nets
# The detailed router writes every wire of the block again, and it drops the far end of a segment that ends with
# the rule's wire extension but does not start with it. On release 1.1's first run that cut 28 clock nets and took
# the clk port off its wire (STA-1670). The changed nets, and the new ones that have no wire yet, are therefore
# routed in a scratch session that holds every other net as special wiring, and only their wires are written
# back. The other nets' wires must then equal a copy taken before the route, and the clock wires are still
# checked after it. With nothing changed the route is skipped.
if {$touched > 0} {
    set route_dir $::env(OBJECTS_DIR)/eco_route
    set route_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" \
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend route_nets [$net getName]
        }
    }
    file mkdir $route_dir
    write_db $route_dir/before.odb
    eco_route $route_nets $route_dir
    eco_route_compare $route_dir/before.odb $route_dir/eco_route_nets.txt $::env(REPORTS_DIR)/6_eco_route_wires.rpt
    file delete $route_dir/before.odb
} else {
    utl::info FLW 984 "No net changed, so the routed wires are kept as they are."
}
check_clock_wires

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extracted_timing 6_eco_after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
