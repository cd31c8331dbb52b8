# Spare cell clusters
# One cluster at each point of a regular grid over the core, moved to the nearest free rows where a macro or its
# halo covers the point. The cells are placed FIRM, so that legalization places the logic around them and no later
# step moves them. Gates, ties and tie nets get dont_touch. The register gets none, because a dont_touch register
# stops the tree builder (ODB-0370). Its clock and reset are tied low, so it is no sink, and no repair reaches a
# cell whose pins sit only on dont_touch nets or on none.
# ORFS sources hooks inside a procedure, so the names that the procedures below read are made global.
global rows_at layout row_height cluster_width cluster_height blocked
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set tie_fanout 8

# Row pieces by height
set rows_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_heights [lsort -integer [dict keys $rows_at]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_piece {y x_low x_high} {
    if {![dict exists $::rows_at $y]} {
        return {}
    }
    foreach piece [dict get $::rows_at $y] {
        lassign $piece piece_low piece_high
        if {$x_low >= $piece_low && $x_high <= $piece_high} {
            return $piece
        }
    }
    return {}
}

# Cluster layout: one list of name and master for each row, bottom first
set layout {}
set cluster_width 0
foreach row_text $::env(SPARE_CELLS) {
    set row_cells {}
    set width 0
    foreach {name master_name} [split $row_text ","] {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 964 "Spare cell master $master_name not found."
        }
        lappend row_cells $name $master
        incr width [$master getWidth]
    }
    lappend layout $row_cells
    set cluster_width [expr {max($cluster_width, $width)}]
}
set cluster_height [expr {[llength $layout] * $row_height}]

# Blocked areas: fixed cells, then each cluster as it is placed
set blocked {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc area_free {x_low y_low x_high y_high} {
    foreach box $::blocked {
        lassign $box box_x_low box_y_low box_x_high box_y_high
        if {$x_low < $box_x_high && $x_high > $box_x_low && $y_low < $box_y_high && $y_high > $box_y_low} {
            return 0
        }
    }
    return 1
}

proc cluster_fits {x_low y_low} {
    set x_high [expr {$x_low + $::cluster_width}]
    for {set index 0} {$index < [llength $::layout]} {incr index} {
        if {[row_piece [expr {$y_low + $index * $::row_height}] $x_low $x_high] eq ""} {
            return 0
        }
    }
    return [area_free $x_low $y_low $x_high [expr {$y_low + $::cluster_height}]]
}

# Grid points
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set step [expr {10 * $site_width}]
set list_file [open $::env(RESULTS_DIR)/3_spares.txt w]
puts $list_file "# cluster instance master x_um y_um orient"
set cell_count 0
set untouched {}

for {set grid_y 0} {$grid_y < $grid_rows} {incr grid_y} {
    for {set grid_x 0} {$grid_x < $columns} {incr grid_x} {
        set center_x [expr {[$core xMin] + ($grid_x + 0.5) * $pitch_x}]
        set center_y [expr {[$core yMin] + ($grid_y + 0.5) * $pitch_y}]
        set cluster [format "spare_x%02d_y%d" $grid_x $grid_y]

        # Nearest free spot: lower rows by distance from the point, then steps along them
        set candidates [lsort -real -index 0 [lmap y $row_heights {
            list [expr {abs($y + $cluster_height / 2.0 - $center_y)}] $y
        }]]
        set spot {}
        foreach candidate $candidates {
            lassign $candidate distance_y y
            if {$distance_y > $pitch_y / 2} break
            for {set offset 0} {$offset <= $pitch_x / 2 && $spot eq ""} {incr offset $step} {
                foreach sign {1 -1} {
                    set x [expr {$center_x - $cluster_width / 2.0 + $sign * $offset - [$core xMin]}]
                    set x [expr {[$core xMin] + int($x / $site_width) * $site_width}]
                    if {[cluster_fits $x $y]} {
                        set spot [list $x $y]
                        break
                    }
                }
            }
            if {$spot ne ""} break
        }
        if {$spot eq ""} {
            utl::error FLW 965 "No free rows for spare cluster $cluster near\
                ([ord::dbu_to_microns [expr {round($center_x)}]], [ord::dbu_to_microns [expr {round($center_y)}]]) um."
        }
        lassign $spot x_low y_low
        lappend blocked [list $x_low $y_low [expr {$x_low + $cluster_width}] [expr {$y_low + $cluster_height}]]

        # Cells, row by row
        set inputs [dict create]
        set ties [dict create]
        set row_y $y_low
        foreach row_cells $layout {
            set x $x_low
            set orient [lindex [row_piece $row_y $x_low [expr {$x_low + $cluster_width}]] 2]
            foreach {name master} $row_cells {
                set inst [odb::dbInst_create $block $master ${cluster}_$name]
                $inst setOrient $orient
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                puts $list_file "$cluster [$inst getName] [$master getName] [ord::dbu_to_microns $x]\
                    [ord::dbu_to_microns $row_y] $orient"
                incr cell_count
                if {[$master getName] in [list $::env(SPARE_TIE_LOW) $::env(SPARE_TIE_HIGH)]} {
                    dict lappend ties [$master getName] $inst
                } else {
                    set tie $::env(SPARE_TIE_LOW)
                    if {$name in $::env(SPARE_HIGH_INPUTS)} {
                        set tie $::env(SPARE_TIE_HIGH)
                    }
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            dict lappend inputs $tie $iterm
                        }
                    }
                }
                if {$name ne "reg"} {
                    lappend untouched $inst
                }
                incr x [$master getWidth]
            }
            incr row_y $row_height
        }

        # Inputs on the cluster's own ties, eight loads each
        set index 0
        dict for {tie_master cells} $ties {
            set loads [expr {[dict exists $inputs $tie_master] ? [dict get $inputs $tie_master] : {}}]
            if {[llength $loads] > [llength $cells] * $tie_fanout} {
                utl::error FLW 966 "$cluster has [llength $loads] inputs for [llength $cells] cells of $tie_master."
            }
            foreach tie $cells {
                set net [odb::dbNet_create $block ${cluster}_tie${index}_net]
                $net setSigType SIGNAL
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} {
                        $iterm connect $net
                    }
                }
                foreach iterm [lrange $loads 0 [expr {$tie_fanout - 1}]] {
                    $iterm connect $net
                }
                set loads [lrange $loads $tie_fanout end]
                $net setDoNotTouch 1
                incr index
            }
        }
    }
}
close $list_file

# Supplies first, since global_connect skips dont_touch cells
global_connect
foreach inst $untouched {
    $inst setDoNotTouch 1
}

set clusters [expr {$columns * $grid_rows}]
utl::info FLW 967 "Placed $clusters spare clusters, $cell_count cells, each\
    [ord::dbu_to_microns $cluster_width] x [ord::dbu_to_microns $cluster_height] um."
