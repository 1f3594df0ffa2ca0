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

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_corners $build/5_2_eco $corners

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

# Each cell's master and place, to find what the repair changed
proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $states
}

set repaired 0
if {[needs_repair]} {
    set cells_before [cell_states]

    # repair
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -repair_tns 100 -verbose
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

    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            incr changed
        }
    }
    if {[dict size $cells_before] != [llength [[ord::get_db_block] getInsts]]} {
        incr changed
    }
    puts "eco: $changed cells new, resized or moved"

    # A detailed route of the touched nets alone stopped on a pin with no
    # access point (DRT-1231), and one with the first route's guides still
    # stored routed every net again over its old wires. The signal wires
    # therefore go, and both routers run again on the repaired netlist.
    if {$changed} {
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        set_global_routing_layer_adjustment $signal_layers 0.25
        pin_access
        global_route -congestion_report_file $build/reports/5_2_eco_congestion.rpt -verbose
        detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1
        set repaired 1
    }
}

# The new routing moves every wire, and with it the timing by some tens of
# ps, so the repaired database is kept only if it misses by less.
set after $before
set kept repaired
if {$repaired} {
    extract_corners $build/5_2_eco $corners
    set after [misses]
    puts "eco: after, $after"
    set better [expr {[shortfall] > $shortfall_before
        || ([shortfall] == $shortfall_before && [sta::max_slew_violation_count] < $slews_before)}]
    if {!$better || [drt::detailed_route_num_drvs]} {
        set kept routed
    }
} else {
    set kept routed
}

# checks
set markers [expr {$repaired ? [drt::detailed_route_num_drvs] : 0}]
set handle [open $build/reports/5_2_eco_checks.txt w]
puts $handle "before              $before"
puts $handle "after               $after"
puts $handle "router DRC markers  $markers"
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
