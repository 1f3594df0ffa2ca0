# Stage reports: area and utilization, Vt mix, timing at SS, a picture

proc report_utilization {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set tap_area [expr {$tap_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set die [$block getDieArea]
    set lines {}
    lappend lines [format "die            %.3f x %.3f um" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    lappend lines [format "core           %.3f x %.3f um, %.1f um2" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $core_area]
    lappend lines [format "instances      %d" [llength [$block getInsts]]]
    lappend lines [format "cells          %d, %.1f um2 (taps and macros aside)" $cells $cell_area]
    lappend lines [format "taps           %.1f um2" $tap_area]
    lappend lines [format "macros         %.1f um2" $macro_area]
    lappend lines [format "utilization    %.1f%% (cells, taps and macros over the core)" \
        [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
}

# Share of each threshold flavour among the cells, by the suffix of the master name
proc report_vt {file} {
    set counts {L 0 SL 0 R 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
            incr total
        }
    }
    set handle [open $file w]
    dict for {flavour count} $counts {
        set line [format "%-3s %6d  %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
        puts $handle $line
        puts "vt: $line"
    }
    close $handle
}

proc report_timing {file} {
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_worst_slack -max -digits 1
    report_tns -digits 1
}

# Static IR drop estimate: each SRAM at 2.5 mW and every other net toggling
# in a quarter of the cycles. Propagated activity runs away in the multiplier
# trees (218 mW at typical against 55 mW), so a flat rate is used until the
# workload gives one. The grid is fed only at its M7 pins on the north and
# south edges, which are passed as sources because the analysis otherwise
# picks its own feed points.
# With several corners loaded, name the one to analyse.
proc report_ir {file {corner ""}} {
    global build sram_master supply_voltage
    set scene [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set block [ord::get_db_block]
    set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
    set_pdnsim_net_voltage -net VSS -voltage 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} {
            set_pdnsim_inst_power -inst [$inst getName] -power 0.0025
        }
    }
    set_power_activity -global -activity 0.25
    report_power {*}$scene > $file
    foreach net {VDD VSS} {
        set sources $build/reports/ir_sources_$net.loc
        set handle [open $sources w]
        set voltage [expr {$net eq "VDD" ? $supply_voltage : 0}]
        foreach bpin [[$block findBTerm $net] getBPins] {
            foreach box [$bpin getBoxes] {
                puts $handle [format "%.3f, %.3f, %.3f, %.3f" \
                    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                    [ord::dbu_to_microns [$box getDX]] $voltage]
            }
        }
        close $handle
        tee -file $file -append [list analyze_power_grid -net $net -vsrc $sources {*}$scene]
    }
}

# Macros, pins and the placement density, without the supply grid
proc save_picture {file} {
    save_image -width 800 \
        -display_option [list Nets/Power false] \
        -display_option [list Nets/Ground false] \
        -display_option [list "Heat Maps/Placement Density" true] $file
}

# Worst and total negative slack, setup and hold, at each corner
proc report_corners {file corners} {
    set lines {}
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            lappend lines [format "%-3s %-6s wns %8.1f ps  tns %10.1f ps" $corner $check \
                [sta::worst_slack -scene $corner -$side] [sta::total_negative_slack -scene $corner -$side]]
        }
    }
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
}

# Clock latency and skew at each corner, as the timer sees them
proc report_clocks {file corners} {
    set handle [open $file w]
    close $handle
    foreach corner $corners {
        set handle [open $file a]
        puts $handle "corner $corner"
        close $handle
        report_clock_latency -scenes $corner -digits 1 >> $file
        report_clock_skew -scenes $corner -digits 1 >> $file
    }
}

# Hold buffers (the repair names them hold*) by the class of the worst hold
# path through each: SRAM inputs, scan inputs of flops, paths from input
# ports or to output ports, and the functional paths between registers. A
# buffer on no timed hold path is counted apart.
# Every path through a buffer runs from its fanin cone to its fanout cone, so
# when the cones allow one class only, that is the class of the worst path
# and the buffer needs only a hold slack at its output. A buffer with mixed
# cones gets a path search of its own, bounded by the ends of its fanout cone
# to take about 12 ms instead of 50 ms.
proc hold_buffer_class {inst} {
    set name [$inst getName]
    set output [get_pins $name/Y]
    set ends [get_fanout -from $output -endpoints_only -flat -trace_arcs all]
    if {![llength $ends]} {
        return untimed
    }
    set starts [get_fanin -to [get_pins $name/A] -startpoints_only -flat -trace_arcs all]
    foreach step {cones path} {
        if {$step eq "path"} {
            set paths [find_timing_paths -through $output -to $ends -path_delay min \
                           -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                return untimed
            }
            set path [lindex $paths 0]
            set ends [list [get_property $path endpoint]]
            set starts [list [get_property [lindex [get_property $path points] 0] pin]]
        }
        set classes {}
        set data_end 0
        foreach end $ends {
            if {[get_property $end is_port]} {
                lappend classes port
            } elseif {[[[sta::sta_to_db_inst [get_cells -of_objects $end]] getMaster] isBlock]} {
                lappend classes sram
            } elseif {[get_property $end lib_pin_name] eq "SI"} {
                lappend classes scan
            } else {
                set data_end 1
            }
        }
        if {$data_end} {
            foreach start $starts {
                lappend classes [expr {[get_property $start is_port] ? "port" : "register"}]
            }
        }
        set classes [lsort -unique $classes]
        if {[llength $classes] == 1 && ($step eq "path" || [get_property $output slack_min] ne "INF")} {
            return $classes
        }
    }
}

proc report_hold_buffers {file} {
    set names {sram "SRAM inputs" scan "scan inputs (SI)" port "ports" \
               register "functional, register to register" untimed "on no timed hold path"}
    set counts {}
    set areas {}
    dict for {class name} $names {
        dict set counts $class 0
        dict set areas $class 0.0
    }
    set total_cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
            incr total_cells
        }
        if {![string match hold* [$inst getName]]} continue
        set class [hold_buffer_class $inst]
        dict incr counts $class
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        dict set areas $class [expr {[dict get $areas $class] + $area}]
    }
    set lines [list [format "%-34s %6s %9s" class cells "area um2"]]
    set count_sum 0
    set area_sum 0.0
    dict for {class name} $names {
        lappend lines [format "%-34s %6d %9.1f" $name [dict get $counts $class] [dict get $areas $class]]
        incr count_sum [dict get $counts $class]
        set area_sum [expr {$area_sum + [dict get $areas $class]}]
    }
    lappend lines [format "%-34s %6d %9.1f  (of %d cells)" total $count_sum $area_sum $total_cells]
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
}
