# Scan: every flop becomes SDFHx1 and joins one of eight chains, stitched by location.
# SDFHx1 has only QN, so each chain inverts its data from one flop to the next.

set async_inputs {rst_n ring_rst_n}
set bands_per_strip 4

proc is_flop {master_name} {
    return [regexp {^(DFFHQN|SDFH)x} $master_name]
}

# Clock domain of each flop, from the timer: {inst clock ...}
proc flop_domains {} {
    set domains {}
    foreach clock {clk ring_clk} {
        foreach cell [all_registers -clock $clock -cells -edge_triggered] {
            set inst [sta::sta_to_db_inst $cell]
            if {[is_flop [[$inst getMaster] getName]]} {
                dict set domains $inst $clock
            }
        }
    }
    return $domains
}

# The instance or port behind a net, looking through buffers and inverters
proc net_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return $bterm
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver getFirstInput] getNet]
    }
    return ""
}

# First stages of synchronizers: flops fed from another clock domain or an asynchronous input
proc first_stages {domains} {
    global async_inputs
    set found {}
    dict for {inst clock} $domains {
        set source [net_source [[$inst findITerm D] getNet]]
        if {$source eq ""} continue
        if {[string match *dbBTerm* $source]} {
            if {[$source getName] in $async_inputs} {
                dict set found $inst 1
            }
        } elseif {[dict exists $domains $source] && [dict get $domains $source] ne $clock} {
            dict set found $inst 1
        }
    }
    return $found
}

# Replace a flop by the scan flop of the same name, place and connections.
proc swap_flop {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus PLACED
    return $scan
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Move a scan output off its RTL tie and onto the chain's last flop. A tie or
# buffer left without a load is removed.
proc drive_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]]} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach driver $drivers {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $old
    }
}

proc centre_y {inst} {
    set box [$inst getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Serpentine order: split by height into bands of equal count, west to east
# in even bands and back in odd ones, so that a chain starts and ends in the west.
proc serpentine {insts bands} {
    set keyed {}
    foreach inst $insts {
        lappend keyed [list [centre_y $inst] [centre_x $inst] $inst]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set count [llength $keyed]
    set order {}
    for {set band 0} {$band < $bands} {incr band} {
        set first [expr {$band * $count / $bands}]
        set last [expr {($band + 1) * $count / $bands - 1}]
        set slice [lsort -integer -index 1 [lrange $keyed $first $last]]
        if {$band % 2} {
            set slice [lreverse $slice]
        }
        foreach item $slice {
            lappend order [lindex $item 2]
        }
    }
    return $order
}

# A chain must not end on a synchronizer's first stage: move the last other flop to the end.
proc end_off_first_stage {chain first} {
    set index [expr {[llength $chain] - 1}]
    while {$index >= 0 && [dict exists $first [lindex $chain $index]]} {
        incr index -1
    }
    if {$index < 0} {
        error "scan: a chain holds only synchronizer first stages"
    }
    set last [lindex $chain $index]
    return [concat [lreplace $chain $index $index] [list $last]]
}

proc insert_scan {report} {
    global scan_chains ring_chain bands_per_strip scan_flop
    set master [[ord::get_db] findMaster $scan_flop]

    # swap
    set domains [flop_domains]
    set first [first_stages $domains]
    set swapped {}
    set first_swapped {}
    set flops 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_flop [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops != [dict size $domains]} {
        error "scan: [expr {$flops - [dict size $domains]}] flops have no clock domain"
    }
    dict for {inst clock} $domains {
        set is_first [dict exists $first $inst]
        if {[[$inst getMaster] getName] ne $scan_flop} {
            set inst [swap_flop $inst $master]
        }
        dict set swapped $inst $clock
        if {$is_first} {
            dict set first_swapped $inst 1
        }
    }
    global_connect

    # partition: the ring domain alone on its chain, the core in horizontal strips
    set core {}
    set ring {}
    dict for {inst clock} $swapped {
        if {$clock eq "ring_clk"} {
            lappend ring $inst
        } else {
            lappend core [list [centre_y $inst] $inst]
        }
    }
    set core [lsort -integer -index 0 $core]
    set core_chains [expr {$scan_chains - 1}]
    set chains {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first_index [expr {$chain * [llength $core] / $core_chains}]
        set last_index [expr {($chain + 1) * [llength $core] / $core_chains - 1}]
        set members {}
        foreach item [lrange $core $first_index $last_index] {
            lappend members [lindex $item 1]
        }
        dict set chains $chain [serpentine $members $bands_per_strip]
    }
    dict set chains $ring_chain [serpentine $ring 2]

    # stitch
    set scan_enable [port_net scan_en]
    set file [open $report w]
    dict for {chain members} $chains {
        set members [end_off_first_stage $members $first_swapped]
        set previous [port_net "scan_in\[$chain\]"]
        puts $file "chain $chain [llength $members] flops"
        foreach inst $members {
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst QN]
            puts $file "  [$inst getName] [dict get $swapped $inst]"
        }
        drive_port "scan_out\[$chain\]" $previous
        puts "scan: chain $chain, [llength $members] flops"
    }
    close $file
    puts "scan: [dict size $swapped] flops on $scan_chains chains, [dict size $first_swapped] synchronizer first stages"
}

# Restitching after the clock tree
# A hop between flops on one leaf clock net shares the whole clock path, so
# it keeps about 14 ps of hold slack at FF with no buffer. A hop between leaf
# nets must cover the skew between them. The chains are therefore stitched
# again once the tree is built: each takes whole leaf nets in a serpentine
# over its strip, and neighbouring nets are swapped where that makes the hop
# run from the later net to the earlier one for little more wire.

proc leaf_nets {insts} {
    set nets {}
    foreach inst $insts {
        dict lappend nets [[$inst findITerm CLK] getNet] $inst
    }
    return $nets
}

proc net_arrival {insts} {
    set sum 0.0
    foreach inst $insts {
        set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $insts]}]
}

proc group_centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        incr x [centre_x $inst]
        incr y [centre_y $inst]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A hop's cost: its length in um, and 2 um for every ps by which the
# capturing net is later than the launching one
proc hop_cost {from to} {
    lassign [dict get $from centre] x1 y1
    lassign [dict get $to centre] x2 y2
    set length [ord::dbu_to_microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
    set late [expr {max(0.0, [dict get $to arrival] - [dict get $from arrival])}]
    return [expr {$length + 2.0 * $late}]
}

proc sequence_cost {groups first last} {
    set cost 0.0
    for {set index [expr {max($first, 1)}]} {$index <= min($last, [llength $groups] - 1)} {incr index} {
        set cost [expr {$cost + [hop_cost [lindex $groups [expr {$index - 1}]] [lindex $groups $index]]}]
    }
    return $cost
}

# Swap neighbours while that lowers the cost of the three hops around them.
proc improve_sequence {groups} {
    for {set pass 0} {$pass < 8} {incr pass} {
        set swapped 0
        for {set index 0} {$index + 1 < [llength $groups]} {incr index} {
            set first [expr {$index - 1}]
            set last [expr {$index + 2}]
            set before [sequence_cost $groups $first $last]
            set trial [lreplace $groups $index [expr {$index + 1}] [lindex $groups [expr {$index + 1}]] [lindex $groups $index]]
            if {[sequence_cost $trial $first $last] < $before - 0.1} {
                set groups $trial
                incr swapped
            }
        }
        if {!$swapped} break
    }
    return $groups
}

# Leaf nets in a serpentine over bands of equal flop count, each net's flops
# in the band's direction, neighbours improved within each band
proc leaf_order {groups bands} {
    set groups [lsort -integer -index 1 [lmap group $groups {list $group [lindex [dict get $group centre] 1]}]]
    set groups [lmap item $groups {lindex $item 0}]
    set total 0
    foreach group $groups {
        incr total [llength [dict get $group flops]]
    }
    set order {}
    set band 0
    set count 0
    set slice {}
    foreach group $groups {
        lappend slice $group
        incr count [llength [dict get $group flops]]
        if {$count >= ($band + 1) * $total / $bands || $group eq [lindex $groups end]} {
            set keyed [lmap item $slice {list $item [lindex [dict get $item centre] 0]}]
            set slice [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
            if {$band % 2} {
                set slice [lreverse $slice]
            }
            foreach group [improve_sequence $slice] {
                set keyed [lmap inst [dict get $group flops] {list $inst [centre_x $inst]}]
                set flops [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
                lappend order {*}[expr {$band % 2 ? [lreverse $flops] : $flops}]
            }
            set slice {}
            incr band
        }
    }
    return $order
}

# The net that feeds a chain's first SI, through the port's buffer
proc chain_head {chain} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] getFirstOutput] getNet]
            }
        }
        if {$next eq ""} break
        set net $next
    }
    error "scan: scan_in\[$chain\] reaches no SI pin"
}

# The pin that the last flop drives: the port's buffer input, or the port
proc chain_tail {chain} {
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
    }
    return $bterm
}

proc restitch_scan {report} {
    global scan_chains ring_chain bands_per_strip
    set domains [flop_domains]
    set first [first_stages $domains]
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        dict set heads $chain [chain_head $chain]
        dict set tails $chain [chain_tail $chain]
    }

    # leaf nets by domain
    set core_groups {}
    set ring_groups {}
    set core_flops 0
    dict for {net flops} [leaf_nets [dict keys $domains]] {
        set group [dict create net $net flops $flops centre [group_centre $flops] arrival [net_arrival $flops]]
        if {[dict get $domains [lindex $flops 0]] eq "ring_clk"} {
            lappend ring_groups $group
        } else {
            lappend core_groups $group
            incr core_flops [llength $flops]
        }
    }

    # strips of whole leaf nets, by height
    set keyed [lmap group $core_groups {list $group [lindex [dict get $group centre] 1]}]
    set core_groups [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]
    set core_chains [expr {$scan_chains - 1}]
    set chains {}
    set chain 0
    set count 0
    set strip {}
    foreach group $core_groups {
        lappend strip $group
        incr count [llength [dict get $group flops]]
        if {($chain < $core_chains - 1 && $count >= ($chain + 1) * $core_flops / $core_chains)
            || $group eq [lindex $core_groups end]} {
            dict set chains $chain [leaf_order $strip $bands_per_strip]
            set strip {}
            incr chain
        }
    }
    dict set chains $ring_chain [leaf_order $ring_groups 2]

    # stitch
    set file [open $report w]
    dict for {chain members} $chains {
        set members [end_off_first_stage $members $first]
        set previous [dict get $heads $chain]
        puts $file "chain $chain [llength $members] flops"
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [output_net $inst QN]
            puts $file "  [$inst getName] [dict get $domains $inst]"
        }
        set tail [dict get $tails $chain]
        if {[string match *dbBTerm* $tail]} {
            drive_port [$tail getName] $previous
        } else {
            $tail disconnect
            $tail connect $previous
        }
        puts "scan: chain $chain, [llength $members] flops"
    }
    close $file
}

# Hops inside one leaf net and between nets, flop to flop length, and the
# worst hold slack of those hops
proc scan_hop_figures {} {
    set same 0
    set other 0
    set length 0.0
    set worst 1e9
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || $si eq ""} continue
        set source [net_source [$si getNet]]
        if {$source eq "" || [string match *dbBTerm* $source] || ![is_flop [[$source getMaster] getName]]} continue
        lappend pins [get_pins [$inst getName]/SI]
        if {[[$inst findITerm CLK] getNet] eq [[$source findITerm CLK] getNet]} {
            incr same
        } else {
            incr other
        }
        set length [expr {$length + [ord::dbu_to_microns [expr {abs([centre_x $inst] - [centre_x $source]) + abs([centre_y $inst] - [centre_y $source])}]]}]
    }
    set slacks [lsort -real [lmap pin $pins {get_property $pin slack_min}]]
    set under5 0
    foreach slack $slacks {
        if {$slack < 5.0} {
            incr under5
        }
    }
    return [list $same $other $length [lindex $slacks 0] $under5]
}
