# Routing of changed nets that leaves every other wire as it is

# The detailed router reads back and writes again every wire of the block, and on the way it drops the far end of
# clock-rule segments (eco-01 record). Here it runs in a scratch session on a DEF of the patched block, where every
# held net is special and its wire is a set of special boxes, so that only the changed nets are routed. Their
# wires are then rebuilt in this session with dbWireEncoder, and no other net is written.
proc eco_route {nets work} {
    set start [clock seconds]
    set block [ord::get_db_block]
    file mkdir $work
    file delete -force {*}[glob -nocomplain $work/eco_route*]

    set channel [open $work/eco_route_nets.txt w]
    puts $channel [join $nets "\n"]
    close $channel
    write_guides $work/eco_route_all.guide
    write_def $work/eco_route.def

    # Scratch session
    set ::env(ECO_ROUTE_DIR) $work
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set log $::env(LOG_DIR)/6_eco_route.log
    set failed [catch {exec $openroad -python -exit -no_splash $::env(PROJECT_ROOT)/flow/eco_route.py >& $log}]
    set status [expr {[file exists $work/eco_route.status] ? [string trim [read [open $work/eco_route.status]]] : ""}]
    if {$failed || $status ne "PASS"} {
        utl::error FLW 990 "The scratch route of [llength $nets] changed nets failed, see $log."
    }

    lassign [eco_route_splice $work/eco_route_wires.txt] routed added
    utl::info FLW 993 "Routed $routed of [llength $nets] changed nets in a scratch session and added $added antenna\
        diodes in [expr {[clock seconds] - $start}] s; no other wire was written."
}

# Wires and diodes of the scratch route, rebuilt in this session's block
proc eco_route_splice {path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set encoder [odb::dbWireEncoder]
    set routed 0
    set added 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set words [split $line " "]
        switch [lindex $words 0] {
            inst {
                lassign $words - name master x y orient status
                set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
                if {$inst eq "NULL"} {
                    utl::error FLW 995 "Diode $name of the scratch route cannot be added to the block."
                }
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus $status
                incr added
            }
            connect {
                lassign $words - name pin net_name
                [[$block findInst $name] findITerm $pin] connect [$block findNet $net_name]
            }
            net {
                set net [$block findNet [lindex $words 1]]
                if {$net eq "NULL"} {
                    utl::error FLW 991 "Net [lindex $words 1] of the scratch route is not in the block."
                }
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
                $encoder begin [odb::dbWire_create $net]
                set junctions [dict create]
            }
            path - junction - short - vwire {
                set kind [lindex $words 0]
                if {$kind eq "path"} {
                    lassign $words - layer_name type rule_name
                } else {
                    lassign $words - junction layer_name type rule_name
                    set junction [dict get $junctions $junction]
                }
                set layer [$tech findLayer $layer_name]
                set rule {}
                if {$rule_name ne ""} {
                    set rule [[$block findNonDefaultRule $rule_name] getLayerRule $layer]
                }
                switch $kind {
                    path { $encoder newPath $layer $type {*}$rule }
                    junction { $encoder newPath $junction $type {*}$rule }
                    short { $encoder newPathShort $junction $layer $type {*}$rule }
                    vwire { $encoder newPathVirtualWire $junction $layer $type {*}$rule }
                }
            }
            point {
                lassign $words - id x y extension
                # With three arguments the encoder would take the extension for a property.
                if {$extension eq ""} {
                    dict set junctions $id [$encoder addPoint $x $y]
                } else {
                    dict set junctions $id [$encoder addPoint $x $y $extension 0]
                }
            }
            techvia {
                dict set junctions [lindex $words 1] [$encoder addTechVia [$tech findVia [lindex $words 2]]]
            }
            via {
                set via [$block findVia [lindex $words 2]]
                if {$via eq "NULL"} {
                    utl::error FLW 992 "Via [lindex $words 2] of the scratch route is not in the block."
                }
                dict set junctions [lindex $words 1] [$encoder addVia $via]
            }
            rect {
                $encoder addRect {*}[lrange $words 1 4]
            }
            iterm {
                $encoder addITerm [[$block findInst [lindex $words 1]] findITerm [lindex $words 2]]
            }
            bterm {
                $encoder addBTerm [$block findBTerm [lindex $words 1]]
            }
            end {
                $encoder end
                incr routed
            }
        }
    }
    close $channel
    return [list $routed $added]
}

# Every net's wire against an earlier copy of the block, with the nets that may differ listed in allowed
proc eco_route_compare {before allowed report} {
    set after [file dirname $before]/after.odb
    write_db $after
    set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    set failed [catch {exec $openroad -python -exit -no_splash $::env(PROJECT_ROOT)/scripts/wire_compare.py \
        $before $after --allow $allowed --report $report >& [file rootname $report].log}]
    file delete $after
    puts [exec tail -n 1 [file rootname $report].log]
    if {$failed} {
        utl::error FLW 994 "The wire comparison with $before failed or found other nets changed, see\
            [file rootname $report].log and $report."
    }
}
