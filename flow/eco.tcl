# Last repair of oxt_ntt on the routed database, with extracted parasitics at SS and FF
source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

set corners {ss ff}
load_database $build/5_route.odb $corners
# Functional mode, as sign-off times it. With scan_en held at 0 the scan
# inputs keep their hold checks, and the third pass showed a scan path 6 ps
# worse here than with scan_en left free.
set ::clock_tree_built 1
read_mode func

# Extraction orders every signal wire again and drops the router's patches,
# and the detailed router then read 1.9 million markers on untouched nets.
# Each routed wire is therefore set aside during extraction, with a copy in
# its place, and put back once the parasitics are in the timer. The copies'
# RC networks go with them, as they no longer match the wires.
proc extract_routed {} {
    global build corners
    set block [ord::get_db_block]
    set wires {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} continue
        $wire detach
        [odb::dbWire_create $net] append $wire
        dict set wires $net $wire
    }
    extract_corners $build/5_2_eco $corners
    dict for {net wire} $wires {
        $net destroyParasitics
        odb::dbWire_destroy [$net getWire]
        $wire attach $net
        $net setWireOrdered 0
    }
}

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_routed

proc misses {} {
    set counts {}
    foreach corner $::corners {
        set setup [sta::worst_slack -scene $corner -max]
        set hold [sta::worst_slack -scene $corner -min]
        lappend counts [format "%s setup %.1f hold %.1f" $corner $setup $hold]
    }
    lappend counts "slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
    return [join $counts ", "]
}

# The sum of the worst negative slacks, setup and hold at both corners, in ps
proc shortfall {} {
    set sum 0.0
    foreach corner $::corners {
        foreach side {-max -min} {
            set sum [expr {$sum + min(0.0, [sta::worst_slack -scene $corner $side])}]
        }
    }
    return $sum
}

proc needs_repair {} {
    return [expr {[shortfall] < 0 || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

report_corners $build/reports/5_2_eco_before.txt $corners
set before [misses]
set shortfall_before [shortfall]
set slews_before [sta::max_slew_violation_count]
puts "eco: before, $before"

# Each cell's master, place and nets, to find what the repair changed
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $states
}

# Worst setup and hold slack of each endpoint over both corners
proc endpoint_slacks {} {
    set slacks {}
    foreach pin [sta::endpoints] {
        dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
    }
    return $slacks
}

proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

set repaired 0
set new_cells 0
set resized_cells 0
set moved_cells 0
set removed_cells 0
set rewired_cells 0
set touched {}
set route_rounds 0
set route_failure ""
if {[needs_repair]} {
    set cells_before [cell_states]
    set slacks_before [endpoint_slacks]

    # repair, with the global router following the changes
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -start_incremental
    repair_design -slew_margin 5 -cap_margin 5
    # Setup at SS is repaired to 10 ps, so that the hold buffers and the
    # new routing leave it positive.
    repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose

    # Only new and resized cells move in legalization.
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # touched nets: every net on a new, resized, moved or removed cell, and
    # on a pin that changed its net
    set cells_after [cell_states]
    dict for {name state} $cells_after {
        lassign $state master location nets
        if {![dict exists $cells_before $name]} {
            incr new_cells
        } else {
            lassign [dict get $cells_before $name] master_before location_before nets_before
            if {$master ne $master_before} {
                incr resized_cells
            } elseif {$location ne $location_before} {
                incr moved_cells
            } else {
                if {$nets ne $nets_before} {
                    incr rewired_cells
                    foreach pin [lsort -unique [concat [dict keys $nets] [dict keys $nets_before]]] {
                        set net [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : ""}]
                        set net_before [expr {[dict exists $nets_before $pin] ? [dict get $nets_before $pin] : ""}]
                        if {$net ne $net_before} {
                            dict set touched $net 1
                            dict set touched $net_before 1
                        }
                    }
                }
                continue
            }
        }
        foreach {pin net} $nets {
            dict set touched $net 1
        }
    }
    dict unset touched ""

    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            incr removed_cells
            foreach {pin net} [lindex $state 2] {
                dict set touched $net 1
            }
        }
    }
    set changed [expr {$new_cells + $resized_cells + $moved_cells + $removed_cells + $rewired_cells}]
    puts "eco: $changed cells changed ($new_cells new, $resized_cells resized, $moved_cells moved,\
        $removed_cells removed, $rewired_cells rewired), [dict size $touched] nets touched"

    # Only the touched nets lose their wires and get new guides. The rest keep
    # both.
    if {$changed} {
        set block [ord::get_db_block]
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                dict unset touched $name
            } else {
                destroy_wire $net
            }
        }
        global_route -end_incremental -congestion_report_file $build/reports/5_2_eco_congestion.rpt
        foreach name [dict keys $touched] {
            set net [$block findNet $name]
            if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "eco: touched net $name has no guides after global route"
            }
        }
        set rerouted [dict size $touched]

        # A pin whose access changed beside a new cell can stop the router
        # with DRT-1231 on a net the repair did not touch. The nets of that
        # pin's cell then lose their wires too, clock nets aside, and the
        # route starts again. The router clears most markers in four
        # iterations and none after, also when every signal net is routed
        # again on its guide, so it gets twelve.
        while {1} {
            incr route_rounds
            set failed [catch {tee -variable route_log [list detailed_route -output_drc $build/reports/5_2_eco_drc.rpt \
                -droute_end_iter 12 -verbose 1]} message]
            if {!$failed} {
                set repaired 1
                break
            }
            if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> pin]} {
                error "eco: detailed route failed: $message"
            }
            if {$route_rounds >= 10} {
                set route_failure "DRT-1231 on $pin in round $route_rounds"
                puts "eco: $route_failure, rounds spent"
                break
            }
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
            }
            if {$inst eq "NULL"} {
                error "eco: DRT-1231 on $pin, whose cell is not in the block"
            }
            set mterm [string range $pin [expr {$slash + 1}] end]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $mterm} continue
                destroy_wire $net
                dict set touched [$net getName] 1
            }
            puts "eco: DRT-1231 on $pin, its cell's nets rerouted, [dict size $touched] nets in all"
        }
    }
}

# The repaired database is kept only if it routed clean and misses by less.
set after $before
set kept routed
set markers 0
set untouched ""
if {$repaired} {
    set markers [drt::detailed_route_num_drvs]
    extract_routed
    set after [misses]
    puts "eco: after, $after"
    set better [expr {[shortfall] > $shortfall_before
        || ([shortfall] == $shortfall_before && [sta::max_slew_violation_count] < $slews_before)}]
    if {$better && !$markers} {
        set kept repaired
    }

    # endpoints outside the fan-out of the touched nets
    set pins {}
    set block [ord::get_db_block]
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            lappend pins [get_pins -quiet [$iterm getName]]
        }
    }
    set affected {}
    if {[llength $pins]} {
        foreach pin [get_fanout -from [concat {*}$pins] -endpoints_only -flat -trace_arcs all] {
            dict set affected [get_full_name $pin] 1
        }
    }
    set count 0
    set setup_moves {}
    set hold_moves {}
    dict for {name slacks} [endpoint_slacks] {
        if {[dict exists $affected $name] || ![dict exists $slacks_before $name]} continue
        lassign $slacks setup hold
        lassign [dict get $slacks_before $name] setup_before hold_before
        if {abs($setup) > 1e6 || abs($hold) > 1e6 || abs($setup_before) > 1e6 || abs($hold_before) > 1e6} continue
        incr count
        lappend setup_moves [expr {$setup - $setup_before}]
        lappend hold_moves [expr {$hold - $hold_before}]
    }
    set setup_moves [lsort -real $setup_moves]
    set hold_moves [lsort -real $hold_moves]
    set untouched [format "%d endpoints, setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps" $count \
        [lindex $setup_moves 0] [lindex $setup_moves end] [lindex $hold_moves 0] [lindex $hold_moves end]]
    puts "eco: untouched $untouched"
}

# checks
set handle [open $build/reports/5_2_eco_checks.txt w]
puts $handle "before              $before"
puts $handle "after               $after"
if {[info exists changed]} {
    puts $handle "cells changed       $changed ($new_cells new, $resized_cells resized, $moved_cells moved,\
        $removed_cells removed, $rewired_cells rewired)"
}
if {$route_rounds} {
    puts $handle "nets rerouted       [dict size $touched] ($rerouted touched by the repair, in $route_rounds rounds)"
    puts $handle "router DRC markers  $markers"
}
if {$route_failure ne ""} {
    puts $handle "route failed        $route_failure"
}
if {$untouched ne ""} {
    puts $handle "untouched endpoints $untouched"
}
puts $handle "database kept       $kept"
close $handle
puts "eco: $markers DRC markers, $kept database kept"

if {$kept eq "repaired"} {
    report_utilization $build/reports/5_2_eco_utilization.txt
    write_stage 5_2_eco
} else {
    file copy -force $build/5_route.odb $build/5_2_eco.odb
    file copy -force $build/5_route.def $build/5_2_eco.def
}
