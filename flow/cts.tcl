# Clock tree of oxt_ntt, branch balancing, then timing repair at SS and FF together
source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

# clock branches
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {iterm} {
    return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

# Tree cells from a pin up to the clock port, nearest first
proc cells_above {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {[set driver [clock_driver $net]] ne ""} {
        set inst [$driver getInst]
        lappend cells $inst
        set net [[$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]] getNet]
    }
    return $cells
}

# A branch is the set of sinks behind one clock gate, or the ungated sinks
# behind a buffer that feeds no clock gate. Returns {handle sinks ...}, where
# the handle is the gate's CLK or that buffer's input.
proc clock_branches {clock} {
    set gate_paths {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst]} {
            foreach cell [cells_above [$inst findITerm CLK]] {
                dict set gate_paths $cell 1
            }
        }
    }
    set branches {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set handle [$inst findITerm [get_property $pin lib_pin_name]]
        foreach cell [cells_above $handle] {
            if {[is_clock_gate $cell]} {
                set handle [$cell findITerm CLK]
                break
            }
            if {[dict exists $gate_paths $cell]} {
                break
            }
            set handle [$cell findITerm A]
        }
        dict lappend branches $handle $pin
    }
    return $branches
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc arrival_span {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# Take out a buffer that drives a single pin, so that both nets keep their loads.
proc bypass_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            set load $iterm
        }
    }
    $load disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $load connect $input
}

# The global router keeps only the nets above the leaves on the clock layers,
# so a leaf net runs on M2 and M3 at two to three times the resistance of M5.
# The tree builder puts the leaf buffers of a gated net on its H-tree taps,
# and where the net's registers are spread thin (the lane networks span the
# die) a tap can lie 40 um from its registers. Each buffer that drives only
# registers and gates is moved to the median of its loads, so that the long
# wire is the one above it, on the clock layers.
proc center_leaf_buffers {min_distance} {
    set moved 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_driver $net]
        if {$driver eq ""} continue
        set buffer [$driver getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} continue
            set load [$iterm getInst]
            if {[string match BUF* [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
                set xs {}
                break
            }
            lassign [$load getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs] < 2} continue
        set middle [expr {[llength $xs] / 2}]
        set x [lindex [lsort -integer $xs] $middle]
        set y [lindex [lsort -integer $ys] $middle]
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
        if {$distance < $min_distance} continue
        $buffer setLocation $x $y
        incr moved
    }
    puts "center_leaf_buffers: $moved leaf buffers moved to their loads"
}

# The port's driver sees the wire from the pin to the root of the tree, which
# the tree builder puts at the middle of the die. With the root buffer moved
# next to the pin, the strong buffer drives that wire instead of the port.
proc root_buffers_to_pin {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [$box yMax]
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        $buffer setLocation $x $y
        puts "root_buffers_to_pin: [$buffer getName] to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
}

# Take out tree buffers left with no load, up the tree from a net.
proc remove_unloaded {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set buffer [$driver getInst]
        if {![$driver isOutputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
            return
        }
        set input [[$buffer findITerm A] getNet]
        [$buffer findITerm A] disconnect
        $driver disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
}

# A branch that is late by more than the tolerance is hung from the net above
# it whose arrival comes nearest to the one it needs. Returns 1 if it moved.
proc advance_branch {handle late tolerance} {
    set want [expr {[arrival $handle] - $late}]
    set best ""
    set best_error [expr {$late - $tolerance}]
    foreach cell [cells_above $handle] {
        set input [$cell findITerm [expr {[is_clock_gate $cell] ? "CLK" : "A"}]]
        set error [expr {abs([arrival $input] - $want)}]
        if {$error < $best_error} {
            set best_error $error
            set best [$input getNet]
        }
    }
    if {$best eq ""} {
        return 0
    }
    set old [$handle getNet]
    $handle disconnect
    $handle connect $best
    remove_unloaded $old
    return 1
}

set clock_delays 0
proc delay_branch {iterm cell} {
    lassign [[$iterm getInst] getLocation] x y
    set name clock_delay_[incr ::clock_delays]
    insert_buffer -buffer_cell $cell -load_pins [list [pin_name $iterm]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
}

# The tree builder balances its clock-gate tree against the ungated registers
# by cell delays alone and pads with chains of delay buffers, so branches with
# long wires end late. This moves each branch's mean late arrival at SS to
# within the tolerance of the clock's mean: late branches are hung from an
# earlier net of the tree, single-load buffers above branches that are all
# late are taken out, then early branches get a buffer at their handle. Odb
# edits leave the estimator stale, so it runs again after each.
proc balance_clock {clock tolerance delay_cell step report} {
    set branches [clock_branches $clock]
    set target [mean_arrival [concat {*}[dict values $branches]]]
    for {set pass 0} {$pass < 30} {incr pass} {
        set branches [clock_branches $clock]
        set lateness {}
        set branch_lateness {}
        set early {}
        dict for {handle pins} $branches {
            set late [expr {[mean_arrival $pins] - $target}]
            dict set branch_lateness $handle $late
            foreach cell [cells_above $handle] {
                if {[is_clock_gate $cell]} continue
                if {![dict exists $lateness $cell] || $late < [dict get $lateness $cell]} {
                    dict set lateness $cell $late
                }
            }
            if {$late < -$tolerance && $late + $step <= $tolerance} {
                lappend early $handle
            }
        }

        set advanced 0
        dict for {handle late} $branch_lateness {
            if {$late > $tolerance} {
                incr advanced [advance_branch $handle $late $tolerance]
            }
        }
        if {$advanced} {
            puts "balance_clock: $advanced late branches hung higher in the tree"
            estimate_parasitics -placement
            continue
        }

        set bypassed 0
        dict for {buffer late} $lateness {
            if {$late <= $tolerance || [llength [[[$buffer findITerm Y] getNet] getITerms]] != 2} continue
            set gain [expr {[arrival [$buffer findITerm Y]] - [arrival [$buffer findITerm A]]}]
            if {$late - $gain < -$tolerance - $step} continue
            bypass_buffer $buffer
            set bypassed 1
            break
        }
        estimate_parasitics -placement
        if {$bypassed} continue

        foreach handle $early {
            delay_branch $handle $delay_cell
        }
        estimate_parasitics -placement
        if {![llength $early]} break
    }

    set lines [list [format "%s: target %.1f ps, %d delay buffers added" $clock $target $::clock_delays]]
    dict for {handle pins} [clock_branches $clock] {
        lassign [arrival_span $pins] first last
        lappend lines [format "%7.1f %7.1f %7.1f %5d  %s" [mean_arrival $pins] $first $last [llength $pins] [pin_name $handle]]
    }
    set handle [open $report w]
    puts $handle [join [lsort -real -index 0 [lrange $lines 1 end]] "\n"]
    close $handle
    puts [lindex $lines 0]
}

set corners {ss ff}
load_database $build/3_place.odb $corners
read_mode func
unset_case_analysis [get_ports scan_en]
free_scan_enable

# The platform's clock wire estimate is 51 ohm/um, and the tree runs on M5 at 19.
# Clock nets get wire parasitics only while their clocks are propagated.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# tree
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
center_leaf_buffers 5.0
root_buffers_to_pin clk
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# branch balancing
balance_clock clk 12 BUFx2_ASAP7_75t_L 20 $build/reports/4_cts_branches.txt
detailed_placement

# The port budgets count from the registers' mean clock arrival, which the SDC
# measures only once the tree is built.
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
free_scan_enable
estimate_parasitics -placement
report_corners $build/reports/4_cts_tree_slack.txt $corners

# The SRAM inputs hold for 50 ps, which the Liberty carries, so the common margin serves.
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -max_buffer_percent 30 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
set_case_analysis 0 [get_ports scan_en]
report_corners $build/reports/4_cts_slack.txt $corners
report_clocks $build/reports/4_cts_clocks.txt $corners
report_utilization $build/reports/4_cts_utilization.txt
report_vt $build/reports/4_cts_vt.txt
report_timing $build/reports/4_cts_timing.txt

write_stage 4_cts
