# Clock spine for clk
# A trunk runs from the west clk pin to the root at mid-strip. From there a spine branches in halves along the
# strip, each branch with the same wire and the same drivers, down to CLOCK_SPINE_LEVELS levels of columns. Each
# column feeds a north and a south tap over a short rib. The tree builder works only below the taps, and below
# the clock gates, which the cloning step leaves at their groups.

source $::env(PROJECT_ROOT)/flow/clock_tree.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set ::spine_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
set ::spine_segment [ord::microns_to_dbu $::env(CLOCK_SPINE_SEGMENT)]
set ::spine_nets {}

# A net never takes its driver's name: the SPEF writes a net's nodes as NET:N, which the reader then takes for pins
# of the instance of that name (STA-1652 in route-07's ECO), and the net loses its extracted wire.
proc spine_buffer {name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::spine_master $name]
    $inst setLocation [expr {$x - [$::spine_master getWidth] / 2}] [expr {$y - [$::spine_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    lappend ::spine_nets $net
    return $net
}

# Repeaters at equal steps along a run, the last one at its end
proc spine_run {prefix from to input_net} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set pieces [expr {max(1, ($length + $::spine_segment - 1) / $::spine_segment)}]
    set net $input_net
    for {set piece 1} {$piece <= $pieces} {incr piece} {
        set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces}]
        set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces}]
        set net [spine_buffer ${prefix}_$piece $x $y $net]
    }
    return $net
}

# Sinks of clk
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

# Trunk
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {([$core xMin] + [$core xMax]) / 2}]
set root_y [expr {([$core yMin] + [$core yMax]) / 2}]
set root_net [spine_run clock_trunk [list $pin_x $pin_y] [list $root_x $root_y] $clock_net]

# Spine
set nodes [list [list $root_x $root_net]]
set span [$core dx]
for {set level 1} {$level <= $::env(CLOCK_SPINE_LEVELS)} {incr level} {
    set arm [expr {$span / 4}]
    set children {}
    set index 0
    foreach node $nodes {
        lassign $node x net
        foreach side {-1 1} {
            set child_x [expr {$x + $side * $arm}]
            lappend children [list $child_x \
                [spine_run clock_spine_${level}_$index [list $x $root_y] [list $child_x $root_y] $net]]
            incr index
        }
    }
    set nodes $children
    set span [expr {$span / 2}]
}

# Ribs and taps
set rib [expr {[$core dy] / 4}]
set taps {}
set columns {}
foreach node [lsort -integer -index 0 $nodes] {
    lassign $node x net
    set column [llength $columns]
    set south [spine_run clock_tap_${column}_south [list $x $root_y] [list $x [expr {$root_y - $rib}]] $net]
    set north [spine_run clock_tap_${column}_north [list $x $root_y] [list $x [expr {$root_y + $rib}]] $net]
    lappend taps [list $south $north]
    lappend columns [list $x $net]
}
set ::columns $columns
set ::root_y $root_y
set ::rib $rib

# Gate feeds
# A clock gate hung on a tap's tree comes three tree levels below the tap, and its own tree adds as many again,
# so that every free-running register had to be padded by about 1.1 ns. Gates get a feed of their own beside
# each tap instead, which the tree builder leaves alone. A gate that drives other gates gets a second feed, since
# its registers pass two gates.
proc gate_feed {kind column half} {
    set name clock_${kind}_feed_${column}_[lindex {south north} $half]
    if {![info exists ::gate_feeds($name)]} {
        lassign [lindex $::columns $column] x net
        set y [expr {$::root_y + ($half ? 1 : -1) * $::rib}]
        set ::gate_feeds($name) [spine_run $name [list $x $::root_y] [list $x $y] $net]
    }
    return $::gate_feeds($name)
}

proc drives_gate {gate} {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        return 0
    }
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
            return 1
        }
    }
    return 0
}

# Sinks to the nearest tap or feed
set column_width [expr {double([$core dx]) / [llength $taps]}]
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set column [expr {min([llength $taps] - 1, max(0, int(($x - [$core xMin]) / $column_width)))}]
    set half [expr {$y >= $root_y}]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        set driver [lindex $taps $column $half]
    } elseif {[drives_gate $inst]} {
        set driver [gate_feed nested $column $half]
    } else {
        set driver [gate_feed gate $column $half]
    }
    $iterm disconnect
    $iterm connect $driver
}
utl::info FLW 980 [format "Clock spine: %d drivers, %d taps, %d gate feeds, %d sinks moved off clk." \
    [llength $::spine_nets] [expr {2 * [llength $taps]}] [array size ::gate_feeds] [llength $sinks]]

# Spine wires
# Double width and spacing on every signal layer. The router takes Metal3 for most of the spine, and the global
# router's clock layer range (set_routing_layers -clock Metal4-Metal5) left these nets there too.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    lappend widths $name [ord::dbu_to_microns [expr {2 * [$layer getWidth]}]]
    lappend spacings $name [ord::dbu_to_microns [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_spine -width $widths -spacing $spacings
foreach net [concat [list $clock_net] $::spine_nets] {
    assign_ndr -ndr clock_spine -net [$net getName]
}

detailed_placement

# Tree below the taps and the gates
# With -clk_nets the tree builder buffers only the nets listed, so every gated net is listed too, ring_clk's
# included: a gated net left out gets no tree. Its buffers are named, since left to itself it takes the cell with
# the most drive for every level down to the leaves.
set tree_nets [lmap net [concat {*}$taps] {$net getName}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
        set gated_net [[$inst findITerm GCLK] getNet]
        if {$gated_net ne "NULL"} {
            lappend tree_nets [$gated_net getName]
        }
    }
}
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] \
    -buf_list $::env(CLOCK_TREE_BUFFER) -root_buf $::env(CLOCK_TREE_BUFFER) \
    -sink_clustering_buffer $::env(CLOCK_LEAF_BUFFER)]]
