# Clock tree of oxt_ntt, branch balancing, then timing repair at SS and FF together
source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/scan.tcl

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

# The H-tree reaches a gate near the clock pin by way of the die's centre.
# Ungated tree nets driven from within 30 um of a gate are the other places
# it can hang from. The latest arrival among a net's loads stands for the
# gate's, since the gate can join the net's tree at its far end.
proc nearby_tree_nets {handle} {
    lassign [[$handle getInst] getLocation] x y
    set limit [ord::microns_to_dbu 30.0]
    set refused [expr {[dict exists $::refused $handle] ? [dict get $::refused $handle] : {}}]
    set nets {}
    foreach net $::ungated_nets {
        if {$net eq [$handle getNet] || $net in $refused} continue
        set driver [clock_driver $net]
        lassign [[$driver getInst] getLocation] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $limit} continue
        set latest [arrival $driver]
        foreach iterm [$net getITerms] {
            if {$iterm ne $driver} {
                set latest [expr {max($latest, [arrival $iterm])}]
            }
        }
        lappend nets $net $latest
    }
    return $nets
}

# Nets of the tree above every clock gate, driven by a buffer
proc ungated_tree_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set gated 0
        foreach cell [cells_above $driver] {
            if {[is_clock_gate $cell]} {
                set gated 1
                break
            }
        }
        if {!$gated && ![is_clock_gate [$driver getInst]]} {
            lappend nets $net
        }
    }
    return $nets
}

# A branch that is late by more than the tolerance is hung from the net above
# it, or near it, whose arrival comes nearest to the one it needs, if that is nearer than
# where it hangs now and not so early that one delay step would not bring it
# back. Returns 1 if it moved. The old net keeps its buffer until the
# balancing ends, so that a move can be taken back.
proc advance_branch {handle late tolerance step} {
    set want [expr {[arrival $handle] - $late}]
    set best ""
    set best_error $late
    set candidates {}
    foreach cell [cells_above $handle] {
        set input [$cell findITerm [expr {[is_clock_gate $cell] ? "CLK" : "A"}]]
        lappend candidates [$input getNet] [arrival $input]
    }
    if {[is_clock_gate [$handle getInst]]} {
        lappend candidates {*}[nearby_tree_nets $handle]
    }
    set refused [expr {[dict exists $::refused $handle] ? [dict get $::refused $handle] : {}}]
    foreach {net time} $candidates {
        set error [expr {$time - $want}]
        if {$net ni $refused && $error >= -$tolerance - $step && abs($error) < $best_error} {
            set best_error [expr {abs($error)}]
            set best $net
            set best_time $time
        }
    }
    if {$best eq ""} {
        return 0
    }
    dict incr ::advances [pin_name $handle]
    if {[dict get $::advances [pin_name $handle]] > 3} {
        return 0
    }
    dict set ::moves $handle [list [$handle getNet] $late]
    puts [format "advance_branch: %s %.1f ps late, to %s at %.1f ps" [pin_name $handle] $late [$best getName] $best_time]
    $handle disconnect
    $handle connect $best
    return 1
}

# The arrival after a move is a guess, as the new net gets a load and a gate
# hung from a nearby net sees that net's wire. A moved branch that ended no
# nearer the target goes back to its old net and never tries the new one again.
proc revert_worse_moves {clock target} {
    set branches [clock_branches $clock]
    set reverted 0
    dict for {handle move} $::moves {
        lassign $move old late_before
        if {![dict exists $branches $handle]} continue
        set pins [dict get $branches $handle]
        set late [expr {[lindex [arrival_span $pins] 1] - [branch_target $pins $target]}]
        if {abs($late) < abs($late_before)} continue
        puts [format "revert_worse_moves: %s %.1f ps late after the move, back to %s" [pin_name $handle] $late [$old getName]]
        dict lappend ::refused $handle [$handle getNet]
        $handle disconnect
        $handle connect $old
        incr reverted
    }
    if {$reverted} {
        estimate_parasitics -placement
    }
    return $reverted
}

proc remove_unloaded_tree {} {
    set block [ord::get_db_block]
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            lappend names [$net getName]
        }
    }
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            remove_unloaded $net
        }
    }
}

# A gate's loads, split along the longer side of their box until every group
# spans at most max_span um in both directions
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc split_loads {loads max_span} {
    set xs [lmap load $loads {lindex [pin_location $load] 0}]
    set ys [lmap load $loads {lindex [pin_location $load] 1}]
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set width [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0]}]]
    set height [ord::dbu_to_microns [expr {[lindex $ys end] - [lindex $ys 0]}]]
    if {[llength $loads] < 4 || max($width, $height) <= $max_span} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed [lmap load $loads {list [lindex [pin_location $load] $axis] $load}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set middle [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$middle - 1}]] $max_span] \
        [split_loads [lrange $sorted $middle end] $max_span]]
}

proc median_location {loads} {
    set xs [lsort -integer [lmap load $loads {lindex [pin_location $load] 0}]]
    set ys [lsort -integer [lmap load $loads {lindex [pin_location $load] 1}]]
    set middle [expr {[llength $loads] / 2}]
    return [list [lindex $xs $middle] [lindex $ys $middle]]
}

# Several clock gates serve registers spread over half the die (the lane
# networks, the port slices, the twiddle pipeline), and the tree builder
# hangs a whole H-tree below each gate, up to 160 ps of insertion with long
# leaf wires. Each such gate is cloned, one copy per group of its registers
# no wider than max_span, and every copy sits at the median of its group.
# The copies share the clock, enable and test enable of the gate, so the
# netlist stays equivalent.
proc split_clock_gates {max_span} {
    set block [ord::get_db_block]
    set gates [lmap inst [$block getInsts] {expr {[is_clock_gate $inst] ? $inst : [continue]}}]
    set clones 0
    set moved 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads]} continue
        set groups [split_loads $loads $max_span]
        $gate setLocation {*}[median_location [lindex $groups 0]]
        incr moved
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$clone findITerm $pin] connect $net
                }
            }
            set net [odb::dbNet_create $block "[$output getName]_split$index"]
            $net setSigType CLOCK
            [$clone findITerm GCLK] connect $net
            foreach load $group {
                $load disconnect
                $load connect $net
            }
            $clone setLocation {*}[median_location $group]
            $clone setPlacementStatus PLACED
            incr clones
        }
    }
    puts "split_clock_gates: $clones copies of [llength $gates] gates, $moved gates at the median of their registers"
}

set clock_delays 0
proc delay_branch {iterm cell} {
    lassign [[$iterm getInst] getLocation] x y
    set name clock_delay_[incr ::clock_delays]
    insert_buffer -buffer_cell $cell -load_pins [list [pin_name $iterm]] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
}

proc is_sram_branch {pins} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
    return [[$inst getMaster] isBlock]
}

# The SRAM clock pins are balanced sram_lead ahead of the registers, which
# gives the macro's 50 ps input hold room without buffers and starts the long
# read paths early. Setup into the macros pays for it. Branches of
# registers that sample input ports alone end port_lead ahead, since their
# hold is timed from the mean arrival with no minimum input delay.
proc branch_target {pins target} {
    if {[is_sram_branch $pins]} {
        return [expr {$target - $::sram_lead}]
    }
    foreach pin $pins {
        if {![dict exists $::port_flops [get_full_name [get_cells -of_objects $pin]]]} {
            return $target
        }
    }
    return [expr {$target - $::port_lead}]
}

# Routing brings the SRAM clock pins 6 to 27 ps earlier than the placement
# estimate, and the latest registers about 1 ps later, so the skew over every
# flop and SRAM pin is set by the earliest SRAM. An SRAM pin more than
# max_lead ahead of the latest register is taken back by the least delay
# that brings it within max_lead, so that it keeps as much of its hold room
# as the bound allows. The steps, measured at three SRAM gates in the
# estimate at SS: the gate one or two sizes smaller (about +3 and +7 ps, with
# 39 and 48 ps of slew at the SRAM pin, against 34), or a buffer at the
# gate's input, from BUFx12f (+17 to +19 ps) to BUFx2 (+35 to +37 ps), with
# the gate at its full size, and last BUFx2 with the smaller gates. Every SRAM
# over the bound takes the next step together, and each stops at the first
# step that brings it within the bound.
set sram_lead_steps {
    {ICGx8DC_ASAP7_75t_L {}}
    {ICGx6p67DC_ASAP7_75t_L {}}
    {ICGx5p33DC_ASAP7_75t_L {}}
    {ICGx8DC_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    {ICGx8DC_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
    {ICGx8DC_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
    {ICGx8DC_ASAP7_75t_L BUFx10_ASAP7_75t_L}
    {ICGx8DC_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
    {ICGx8DC_ASAP7_75t_L BUFx12_ASAP7_75t_L}
    {ICGx8DC_ASAP7_75t_L BUFx3_ASAP7_75t_L}
    {ICGx8DC_ASAP7_75t_L BUFx5_ASAP7_75t_L}
    {ICGx8DC_ASAP7_75t_L BUFx4_ASAP7_75t_L}
    {ICGx8DC_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    {ICGx6p67DC_ASAP7_75t_L BUFx2_ASAP7_75t_L}
    {ICGx5p33DC_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}

# Take out the delay buffer that delay_branch put at a pin
proc undelay_branch {iterm} {
    set buffer [[clock_driver [$iterm getNet]] getInst]
    if {![string match clock_delay* [$buffer getName]]} {
        error "undelay_branch: [pin_name $iterm] is driven by [$buffer getName]"
    }
    bypass_buffer $buffer
}

# A step's gate size, then its buffer. The resizer's buffer insertion needs
# the estimate brought up to date after odb edits, so every SRAM changes its
# gate first, and the buffers follow one estimate later.
proc set_sram_steps {steps} {
    global sram_lead_steps
    dict for {handle step} $steps {
        lassign [lindex $sram_lead_steps [expr {$step - 1}]] old_gate old_buffer
        set gate [lindex $sram_lead_steps $step 0]
        if {$old_buffer ne ""} {
            undelay_branch $handle
        }
        if {$gate ne $old_gate} {
            [$handle getInst] swapMaster [[ord::get_db] findMaster $gate]
        }
    }
    estimate_parasitics -placement
    dict for {handle step} $steps {
        set buffer [lindex $sram_lead_steps $step 1]
        if {$buffer ne ""} {
            delay_branch $handle $buffer
        }
    }
    estimate_parasitics -placement
}

proc limit_sram_lead {clock max_lead} {
    global sram_lead_steps
    set steps {}
    dict for {handle pins} [clock_branches $clock] {
        if {![is_sram_branch $pins]} continue
        if {[[[$handle getInst] getMaster] getName] ne [lindex $sram_lead_steps 0 0]} {
            error "limit_sram_lead: [pin_name $handle] is not a [lindex $sram_lead_steps 0 0]"
        }
        dict set steps $handle 0
    }
    while {[dict size $steps]} {
        set latest 0.0
        set lasts {}
        dict for {handle pins} [clock_branches $clock] {
            set last [lindex [arrival_span $pins] 1]
            if {[dict exists $steps $handle]} {
                dict set lasts $handle $last
            } elseif {![is_sram_branch $pins]} {
                set latest [expr {max($latest, $last)}]
            }
        }
        set changes {}
        dict for {handle last} $lasts {
            set lead [expr {$latest - $last}]
            set step [dict get $steps $handle]
            if {$lead <= $max_lead} {
                if {$step > 0} {
                    lassign [lindex $sram_lead_steps $step] gate buffer
                    puts [format "limit_sram_lead: %s %.1f ps ahead, step %d: gate %s, buffer %s" \
                        [pin_name $handle] $lead $step $gate [expr {$buffer eq "" ? "none" : $buffer}]]
                }
                dict unset steps $handle
                continue
            }
            if {$step + 1 == [llength $sram_lead_steps]} {
                error [format "limit_sram_lead: %s still %.1f ps ahead after the last step" [pin_name $handle] $lead]
            }
            if {$step == 0} {
                puts [format "limit_sram_lead: %s %.1f ps ahead of the latest register at %.1f ps" \
                    [pin_name $handle] $lead $latest]
            }
            dict set changes $handle [expr {$step + 1}]
            dict set steps $handle [expr {$step + 1}]
        }
        if {![dict size $changes]} break
        set_sram_steps $changes
    }
}

# The delay that the tree builder's balancing buffers add above a pin
proc padding_above {iterm} {
    set padding 0.0
    foreach cell [cells_above $iterm] {
        set name [$cell getName]
        if {[string match delaybuf* $name] || [string match clock_delay* $name]} {
            set padding [expr {$padding + [arrival [$cell findITerm Y]] - [arrival [$cell findITerm A]]}]
        }
    }
    return $padding
}

# The tree builder balances its clock-gate tree against the ungated registers
# by cell delays alone and pads with chains of delay buffers, so branches with
# long wires end late, and the whole tree is padded to them. This moves the
# latest register of each branch at SS to within the tolerance of the latest
# branch as it would be without the padding: late branches are hung from an
# earlier net of the tree, single-load buffers above branches that are all
# late are taken out, then early branches get a buffer at their handle. Odb
# edits leave the estimator stale, so it runs again after each.
proc balance_clock {clock tolerance delay_cell step report} {
    set ::advances {}
    set ::refused {}
    set target 0.0
    set latest ""
    dict for {handle pins} [clock_branches $clock] {
        if {[branch_target $pins 0.0] < 0.0} continue
        set floor [expr {[lindex [arrival_span $pins] 1] - [padding_above $handle]}]
        if {$floor > $target} {
            set target $floor
            set latest [pin_name $handle]
        }
    }
    puts [format "balance_clock: %s branches to %.1f ps at their latest register, set by %s" $clock $target $latest]
    set passes 60
    for {set pass 0} {$pass < $passes} {incr pass} {
        set branches [clock_branches $clock]
        set lateness {}
        set branch_lateness {}
        set early {}
        dict for {handle pins} $branches {
            set late [expr {[lindex [arrival_span $pins] 1] - [branch_target $pins $target]}]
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
        set ::moves {}
        set ::ungated_nets [ungated_tree_nets]
        dict for {handle late} $branch_lateness {
            if {$late > $tolerance} {
                incr advanced [advance_branch $handle $late $tolerance $step]
            }
        }
        if {$advanced} {
            estimate_parasitics -placement
            set reverted [revert_worse_moves $clock $target]
            puts "balance_clock: $advanced late branches hung higher in the tree, $reverted of them moved back"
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
    if {$pass == $passes} {
        puts "balance_clock: stopped after $passes passes"
    }
    remove_unloaded_tree
    estimate_parasitics -placement
    limit_sram_lead $clock $::sram_max_lead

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
# Leaf nets are routed on M2 and M3 at 46 and 36 ohm/um, so a leaf's own
# wire sets the clock-pin slew. Below a gate the builder's H-tree ends in
# taps of up to 17 registers over 21 x 12 um, which read 84 ps at TT on
# global-route parasitics. With each gate's registers split into groups no
# wider than 30 um, the trees below the gates are one level shallower and
# their taps smaller.
split_clock_gates 30.0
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
# Paths into and out of the SRAMs have 146 ps or more of setup slack at SS,
# so the limit on the lead is the skew over every flop and SRAM pin (80 ps).
# The SRAM branches are balanced with a lead of 50 ps, and each SRAM pin
# more than 40 ps ahead is then taken back by the least graded step. The
# balancing buffer adds 35 to 37 ps at an SRAM gate, too coarse for the
# bound: with the SRAM branches left to the graded steps alone, they ended
# up to 77 ps ahead, past the largest step. The routed skew at SS was
# 62.9 ps with the SRAM pins 32 to 40 ps ahead in the estimate.
# The input-port sample registers sat 15 to 36 ps after the mean arrival in
# the estimate, so each needed that much hold delay at its port. Their
# branches end 25 ps ahead of the latest register, near the mean, well
# inside the 50 ps that port registers may lie from it. With 40 ps the
# balancing had not ended after 14 minutes, since few nets of the tree are
# that early.
set sram_lead 50.0
set sram_max_lead 40.0
set port_lead 25.0
set sampled_ports {}
foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ni $async_inputs && ![string match scan_* $name]} {
        lappend sampled_ports $port
    }
}
set port_flops {}
foreach cell [get_cells -of_objects [get_pins [get_fanout -from $sampled_ports -endpoints_only -flat]]] {
    dict set port_flops [get_full_name $cell] 1
}
puts "cts: [dict size $port_flops] registers sample input ports"
balance_clock clk 12 BUFx2_ASAP7_75t_L 20 $build/reports/4_cts_branches.txt
detailed_placement
estimate_parasitics -placement

# scan chains by leaf net
set before [scan_hop_figures]
restitch_scan $build/reports/4_cts_scan_chains.txt
estimate_parasitics -placement
set after [scan_hop_figures]
set handle [open $build/reports/4_cts_scan.txt w]
puts $handle [format "%-22s %9s %9s %11s %13s %13s" stitch "same net" "between" "length um" "worst hold ps" "under 5 ps"]
foreach {label figures} [list placement $before "clock leaf nets" $after] {
    puts $handle [format "%-22s %9d %9d %11.0f %13.1f %13d" $label {*}$figures]
}
close $handle
puts [exec cat $build/reports/4_cts_scan.txt]

# The port budgets count from the registers' mean clock arrival, which the SDC
# measures only once the tree is built.
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
free_scan_enable
estimate_parasitics -placement
report_corners $build/reports/4_cts_tree_slack.txt $corners

# A scan hop between two registers on one leaf net has about 14 ps of hold
# slack at FF, since the common clock path drops out, and a margin of 15 ps
# gave nearly every hop a buffer (5,353 of 7,063 hold buffers in the fourth
# pass). The margin is therefore 5 ps here, and the route stage repairs hold
# again on global-route parasitics with its own margins.
repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose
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
report_hold_buffers $build/reports/4_cts_hold_buffers.txt
report_timing $build/reports/4_cts_timing.txt

write_stage 4_cts
