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
free_scan_enable

# extracted parasitics
# Extraction runs in a session of its own (flow/extract.tcl), so no wire of
# this session is ever handed to the extractor.
foreach corner $corners {
    read_spef -corner $corner $build/5_route_$corner.spef
}

# Clock pins over the bar
# Sign-off holds every clock pin to 60 ps at TT. This session times SS and
# FF, where a clock pin reads about 10% over TT, and a leaf net that routing
# takes along M2 can pass the bar with no other fault (61.2 ps at TT in a
# release 1.3 build, on a net that routed at 36.7 ps in release 1.2). Such
# a net gets a copy of its driver for the half of its loads farther from it.
set clock_pin_slew 60.0
proc slow_leaf_nets {} {
    set nets {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::clock_pin_slew} {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            dict set nets [[$inst findITerm [get_property $pin lib_pin_name]] getNet] 1
        }
    }
    return [dict keys $nets]
}

proc split_leaf_net {net} {
    set block [ord::get_db_block]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || [llength $loads] < 2} {
        return 0
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
        return 0
    }
    set xs [lsort -integer [lmap load $loads {lindex [[$load getInst] getLocation] 0}]]
    set ys [lsort -integer [lmap load $loads {lindex [[$load getInst] getLocation] 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set keyed [lmap load $loads {list [lindex [[$load getInst] getLocation] $axis] $load}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set middle [expr {[llength $sorted] / 2}]
    lassign [$buffer getLocation] buffer_x buffer_y
    set far ""
    set far_distance -1
    foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
        set hx [lindex [lsort -integer [lmap load $half {lindex [[$load getInst] getLocation] 0}]] [expr {[llength $half] / 2}]]
        set hy [lindex [lsort -integer [lmap load $half {lindex [[$load getInst] getLocation] 1}]] [expr {[llength $half] / 2}]]
        set distance [expr {abs($hx - $buffer_x) + abs($hy - $buffer_y)}]
        if {$distance > $far_distance} {
            set far $half
            set far_distance $distance
            set far_location [list $hx $hy]
        }
    }
    set name "[$buffer getName]_split"
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    set output [odb::dbNet_create $block "[$net getName]_split"]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    foreach load $far {
        $load disconnect
        $load connect $output
    }
    $copy setLocation {*}$far_location
    $copy setPlacementStatus PLACED
    puts "eco: [$net getName] split, [llength $far] of [llength $loads] clock pins to $name"
    return 1
}

# Worst hold slack from scan_en over both corners, in ps. Only the test mode
# times scan_en, and no stage after this one repairs it, so it is read here
# with scan_en free for a moment. Its setup stays bounded by free_scan_enable.
proc scan_enable_hold {} {
    unset_case_analysis [get_ports scan_en]
    set worst 1e9
    foreach corner $::corners {
        foreach end [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner \
                         -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $end slack])}]
        }
    }
    set_case_analysis 0 [get_ports scan_en]
    return $worst
}

proc misses {} {
    set counts {}
    foreach corner $::corners {
        set setup [sta::worst_slack -scene $corner -max]
        set hold [sta::worst_slack -scene $corner -min]
        lappend counts [format "%s setup %.1f hold %.1f" $corner $setup $hold]
    }
    lappend counts [format "scan_en hold %.1f" [scan_enable_hold]]
    lappend counts "slew [sta::max_slew_violation_count] cap [sta::max_capacitance_violation_count]"
    lappend counts "slow leaf nets [llength [slow_leaf_nets]]"
    return [join $counts ", "]
}

# The sum of the worst negative slacks, setup and hold at both corners and
# scan_en hold, in ps
proc shortfall {} {
    set sum 0.0
    foreach corner $::corners {
        foreach side {-max -min} {
            set sum [expr {$sum + min(0.0, [sta::worst_slack -scene $corner $side])}]
        }
    }
    return [expr {$sum + min(0.0, [scan_enable_hold])}]
}

proc needs_repair {} {
    return [expr {[shortfall] < 0 || [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0
        || [llength [slow_leaf_nets]] > 0}]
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

# The repair names its hold buffers hold*. Its closing message counts only
# the last pass, so the stage counts them by name against the routed database.
proc hold_buffers {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

# endpoints outside the fan-out of the touched nets, and how far their worst
# slacks moved since the routed database
proc untouched_moves {touched slacks_before} {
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
    return [format "%d endpoints, setup %+.1f to %+.1f ps, hold %+.1f to %+.1f ps" $count \
        [lindex $setup_moves 0] [lindex $setup_moves end] [lindex $hold_moves 0] [lindex $hold_moves end]]
}

# Each round repairs on the last extracted parasitics, routes the nets that
# changed, writes its database and extracts it in a session of its own. The
# routing of the hold buffers can take a setup path below zero that the
# repair had left at +8 ps, so a later round repairs again. The stage stops
# at a round that leaves a router marker or misses by no less than the best
# round so far, and keeps the best round's database.
set slacks_before [endpoint_slacks]
set touched {}
set counts {new 0 resized 0 moved 0 removed 0 rewired 0}
set rerouted 0
set route_rounds 0
set route_failure ""
set markers 0
set after $before
set kept routed
set best_round 0
set best_shortfall $shortfall_before
set best_slews $slews_before
set best_slow [llength [slow_leaf_nets]]
set untouched ""
set rounds 0
set max_rounds 3
set repair_stops {}
set extracted 5_route
set block [ord::get_db_block]

# Utilization and hold buffers are taken from this session whenever a round's
# database is kept. The route sessions change only wires, so this session's
# cells are then those of the kept database.
set holds_routed [hold_buffers]
set holds_kept $holds_routed
report_utilization $build/reports/5_2_eco_utilization.txt

while {$rounds < $max_rounds && [needs_repair]} {
    incr rounds
    set cells_before [cell_states]

    # repair
    # The repair keeps the extracted parasitics of the nets it leaves alone.
    # Without a global route in the session its pin swaps crashed in the
    # router's net callback, so the design is routed globally first. The
    # router then follows the edits up to legalization and routes only the
    # nets they changed.
    set_global_routing_layer_adjustment $signal_layers 0.25
    global_route -allow_congestion
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $build/${extracted}_$corner.spef
    }
    global_route -start_incremental
    repair_design -slew_margin 5 -cap_margin 5

    # Setup at SS is repaired to 10 ps, so that the hold buffers and the
    # new routing leave it positive.
    # On a routed design repair_timing takes each net's shape from its global
    # route, and where that route misses a pin of a local net it stops with
    # RSZ-0074. The changes made up to the stop stand, and the repair goes on
    # with sizing alone. A stop is written to the stage's report.
    if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose} message]} {
        puts "eco: setup repair stopped, $message"
        lappend repair_stops "round $rounds: $message"
        if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 100 \
                -skip_buffering -skip_gate_cloning -skip_pin_swap -verbose} message]} {
            puts "eco: sizing repair stopped, $message"
            lappend repair_stops "round $rounds, sizing: $message"
        }
    }
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose

    # scan_en hold, with scan_en free
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose
    set_case_analysis 0 [get_ports scan_en]

    foreach net [slow_leaf_nets] {
        split_leaf_net $net
    }

    # Only new and resized cells move in legalization.
    set locked {}
    foreach inst [$block getInsts] {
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
    set round_touched {}
    set changed 0
    set cells_after [cell_states]
    dict for {name state} $cells_after {
        lassign $state master location nets
        if {![dict exists $cells_before $name]} {
            dict incr counts new
        } else {
            lassign [dict get $cells_before $name] master_before location_before nets_before
            if {$master ne $master_before} {
                dict incr counts resized
            } elseif {$location ne $location_before} {
                dict incr counts moved
            } else {
                if {$nets ne $nets_before} {
                    dict incr counts rewired
                    incr changed
                    foreach pin [lsort -unique [concat [dict keys $nets] [dict keys $nets_before]]] {
                        set net [expr {[dict exists $nets $pin] ? [dict get $nets $pin] : ""}]
                        set net_before [expr {[dict exists $nets_before $pin] ? [dict get $nets_before $pin] : ""}]
                        if {$net ne $net_before} {
                            dict set round_touched $net 1
                            dict set round_touched $net_before 1
                        }
                    }
                }
                continue
            }
        }
        incr changed
        foreach {pin net} $nets {
            dict set round_touched $net 1
        }
    }
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            dict incr counts removed
            incr changed
            foreach {pin net} [lindex $state 2] {
                dict set round_touched $net 1
            }
        }
    }
    dict unset round_touched ""
    puts "eco: round $rounds, $changed cells changed, [dict size $round_touched] nets touched"
    if {!$changed} break

    # Only the touched nets lose their wires, and the detailed router leaves
    # the rest alone.
    foreach name [dict keys $round_touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            dict unset round_touched $name
        } else {
            destroy_wire $net
        }
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/5_2_eco_congestion.rpt
    foreach name [dict keys $round_touched] {
        set net [$block findNet $name]
        if {![llength [$net getGuides]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco: touched net $name has no guides after global route"
        }
    }
    incr rerouted [dict size $round_touched]
    set touched [dict merge $touched $round_touched]

    # detailed route
    # Each attempt routes in a session of its own (flow/eco_route.tcl), which
    # writes the round's database. The router keeps its copy of the design
    # until the session ends, and after a stop the markers of the unfinished
    # pass stay in the count of every later route in that session, where no
    # pass clears them. This session never gets the new wires, so a later
    # round routes the nets of the earlier rounds again.
    # DRT-1231 (no access point) stops the router on a few pins of untouched
    # nets, also when nothing changed (the SE pins of two registers in release
    # 1.0). The nets of that pin's cell then lose their wires too, clock nets
    # aside, and the route starts again.
    # With -exit a failed command ends the route session with status 1
    # instead of leaving it at the prompt.
    set routed 0
    while {1} {
        incr route_rounds
        write_db $build/5_2_eco_round${rounds}_placed.odb
        set route_log $build/logs/5_2_eco_route$route_rounds.log
        set failed [catch {exec env ECO_ROUND=$rounds openroad -no_init -no_splash -exit -threads $::env(THREADS) \
            flow/eco_route.tcl >& $route_log} message]
        set handle [open $route_log]
        set log [read $handle]
        close $handle
        if {!$failed} {
            if {![regexp {eco route: (\d+) markers} $log -> markers]} {
                error "eco: detailed route gave no marker count, see $route_log"
            }
            set routed 1
            break
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
            error "eco: detailed route failed, see $route_log"
        }
        if {$route_rounds >= 10} {
            set route_failure "DRT-1231 on $pin in route $route_rounds"
            puts "eco: $route_failure, routes spent"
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
    if {!$routed} break
    if {$markers} {
        puts "eco: round $rounds left $markers DRC markers"
        break
    }

    # extraction of the round's database in a session of its own
    exec env EXTRACT_STAGE=5_2_eco_round$rounds openroad -no_init -no_splash -exit -threads $::env(THREADS) \
        flow/extract.tcl >& $build/logs/5_2_eco_extract_round$rounds.log
    set extracted 5_2_eco_round$rounds
    foreach corner $corners {
        read_spef -corner $corner $build/${extracted}_$corner.spef
    }
    set round_after [misses]
    puts "eco: round $rounds after, $round_after"
    set slow [llength [slow_leaf_nets]]
    set better [expr {[shortfall] > $best_shortfall
        || ([shortfall] == $best_shortfall && [sta::max_slew_violation_count] < $best_slews)
        || ([shortfall] == $best_shortfall && [sta::max_slew_violation_count] == $best_slews && $slow < $best_slow)}]
    if {!$better} break
    set best_round $rounds
    set best_shortfall [shortfall]
    set best_slews [sta::max_slew_violation_count]
    set best_slow $slow
    set after $round_after
    set kept "repaired in round $rounds"
    set holds_kept [hold_buffers]
    report_utilization $build/reports/5_2_eco_utilization.txt
    set untouched [untouched_moves $touched $slacks_before]
    puts "eco: untouched $untouched"
}

# checks
set handle [open $build/reports/5_2_eco_checks.txt w]
puts $handle "before              $before"
puts $handle "after               $after"
if {$rounds} {
    puts $handle [format "cells changed       %d (%d new, %d resized, %d moved, %d removed, %d rewired) in %d rounds" \
        [tcl::mathop::+ {*}[dict values $counts]] {*}[dict values $counts] $rounds]
}
set holds_inserted 0
foreach name [dict keys $holds_kept] {
    if {![dict exists $holds_routed $name]} {
        incr holds_inserted
    }
}
puts $handle [format "hold buffers        %d inserted, %d in the kept database (%d routed)" \
    $holds_inserted [dict size $holds_kept] [dict size $holds_routed]]
if {$route_rounds} {
    puts $handle "nets rerouted       [dict size $touched] ($rerouted touched by the repair, in $route_rounds routes)"
    puts $handle "router DRC markers  $markers"
}
foreach stop $repair_stops {
    puts $handle "repair stopped      $stop"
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

if {$best_round} {
    file rename -force $build/5_2_eco_round$best_round.odb $build/5_2_eco.odb
    file rename -force $build/5_2_eco_round$best_round.def $build/5_2_eco.def
} else {
    file copy -force $build/5_route.odb $build/5_2_eco.odb
    file copy -force $build/5_route.def $build/5_2_eco.def
}
foreach file [glob -nocomplain $build/5_2_eco_round*] {
    file delete $file
}
