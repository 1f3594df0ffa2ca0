# Clock insertion, skew and tree slew at one corner and mode: ODB=... CORNER=SS|TT|FF MODE=func|shift [SPEF=...] openroad -exit scripts/check_clock_tree.tcl

set check check_clock_tree
set max_insertion 350.0
set max_skew 80.0

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {reason} {
    puts "FAIL $::check: $reason"
    exit 1
}

# The timer gives no arrival where a clock is blocked, and that counts as a fault.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

proc has_arrival {pin edge} {
    set value [get_property $pin arrival_max_$edge]
    return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

proc limit_text {limits} {
    if {[dict size $limits] == 2 && [dict get $limits rise] == [dict get $limits fall]} {
        return [format "limit %.1f ps" [dict get $limits rise]]
    }
    return [join [lmap {edge value} $limits {format "limit %.1f ps on %s" $value $edge}] ", "]
}

proc main {} {
    global check max_insertion max_skew

    # inputs
    set odb [setting ODB]
    set corner [string toupper [setting CORNER]]
    set mode [setting MODE func]
    set spef [setting SPEF]
    set sdc [setting SDC constraints/$mode.sdc]
    set kit [setting KIT_DIR build/kit]
    set clock_names [setting CLOCKS {clk ring_clk}]
    if {$odb eq "" || ![file exists $odb]} {
        error "no database '$odb' (set ODB)"
    }
    if {$corner ni {SS TT FF}} {
        error "CORNER must be SS, TT or FF, not '$corner'"
    }
    if {$mode ni {func shift}} {
        error "MODE must be func or shift, not '$mode'"
    }
    foreach file [list $sdc $kit/setRC.tcl] {
        if {![file exists $file]} {
            error "missing $file"
        }
    }
    if {$spef ne "" && ![file exists $spef]} {
        error "missing SPEF $spef"
    }

    # The kit's libraries repeat a harmless warning thousands of times.
    suppress_message STA 1212

    # The database goes first, so that cells of the other flavours raise no missing-LEF warning.
    read_db $odb

    # Every flavour is read, so that a Vt swap on the tree is timed too.
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set libraries {}
    # The kit holds a later SIMPLE RVT view at FF too. These are the releases that the platform's config.mk names.
    set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
    foreach flavour {LVT RVT SLVT} {
        dict for {group release} $releases {
            set library $nldm/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
            if {![file exists $library]} {
                error "missing $library"
            }
            lappend libraries $library
        }
    }
    lappend libraries $nldm/fakeram_256x64.lib
    foreach library $libraries {
        read_liberty $library
    }
    puts "corner $corner, mode $mode ($sdc): [llength $libraries] Liberty files from $nldm"

    # constraints and parasitics
    read_sdc $sdc
    source $kit/setRC.tcl
    if {$spef ne ""} {
        read_spef $spef
        puts "parasitics from $spef"
    } else {
        estimate_parasitics -placement
        puts "note: no SPEF given, parasitics estimated from placement"
    }
    set_propagated_clock [all_clocks]

    # clock-tree pins by clock
    # The database's clock nets are taken too, because the timer drops every
    # net behind a blocked point from its own list.
    set clock_nets {}
    foreach db_net [sta::find_all_clk_nets] {
        dict set clock_nets [$db_net getName] 1
    }
    foreach db_net [[ord::get_db_block] getNets] {
        if {[$db_net getSigType] eq "CLOCK"} {
            dict set clock_nets [$db_net getName] 1
        }
    }
    set tree_pins {}
    set tree_buffers {}
    set unclocked {}
    foreach net_name [dict keys $clock_nets] {
        set net [sta::find_net $net_name]
        if {$net eq "NULL"} {
            error "the timer has no net $net_name"
        }
        foreach pin [get_pins -of_objects $net] {
            set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
            set clocks [get_property $pin clocks]
            if {![llength $clocks]} {
                lappend unclocked [get_full_name $pin]
            }
            foreach clock $clocks {
                set name [get_name $clock]
                dict lappend tree_pins $name $pin
                if {$cell ne "" && [get_property $pin direction] eq "input"
                    && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                    dict set tree_buffers $name [get_cells -of_objects $pin] 1
                }
            }
        }
    }

    set faults {}
    if {[llength $unclocked]} {
        lappend faults "[llength $unclocked] pins on clock nets carry no clock in the timer, such as [lindex $unclocked 0]"
    }

    # In shift mode the timer carries no rising edge past the kit's clock
    # gates, so insertion and skew cannot be read there. The tree, its loads
    # and its slews are those of functional mode, so these checks run in
    # functional mode alone.
    if {$mode eq "func"} {
        set macros {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                dict set macros [$inst getName] 1
            }
        }
        set clocked_macros 0
        foreach clock_name $clock_names {
            set clock [get_clocks -quiet $clock_name]
            if {$clock eq ""} {
                error "the SDC defines no clock $clock_name"
            }
            set sinks [all_registers -clock $clock_name -clock_pins -edge_triggered]
            if {![llength $sinks]} {
                error "$clock_name clocks no flop or SRAM"
            }

            # A tree has buffers or inverters between the port and the sinks.
            set buffers [expr {[dict exists $tree_buffers $clock_name] ? [dict size [dict get $tree_buffers $clock_name]] : 0}]
            if {$buffers == 0} {
                fail "no clock tree on $clock_name: its [llength $sinks] sinks are reached through no buffer or inverter"
            }

            # insertion from the clock port, late arrivals with the SDC's derates
            set source [lindex [get_property $clock sources] 0]
            set origin [arrival $source]
            set insertions {}
            set sram_count 0
            foreach pin $sinks {
                if {[dict exists $macros [get_full_name [get_cells -of_objects $pin]]]} {
                    incr sram_count
                }
                lappend insertions [list [expr {[arrival $pin] - $origin}] [get_full_name $pin]]
            }
            incr clocked_macros $sram_count
            set insertions [lsort -real -index 0 $insertions]
            set earliest [lindex $insertions 0 0]
            set latest [lindex $insertions end 0]
            set skew [expr {$latest - $earliest}]
            puts [format "%s: %d sinks (%d flops, %d SRAM), %d tree buffers, insertion %.1f to %.1f ps, skew %.1f ps" \
                $clock_name [llength $sinks] [expr {[llength $sinks] - $sram_count}] $sram_count $buffers \
                $earliest $latest $skew]
            foreach item [lreverse [lrange $insertions end-2 end]] {
                puts [format "  latest   %7.1f ps  %s" {*}$item]
            }
            foreach item [lrange $insertions 0 2] {
                puts [format "  earliest %7.1f ps  %s" {*}$item]
            }

            # insertion by sink class, as the integration notes give it
            set classes {flops {} SRAM {}}
            foreach item $insertions {
                set pin_cell [string range [lindex $item 1] 0 [expr {[string last / [lindex $item 1]] - 1}]]
                dict lappend classes [expr {[dict exists $macros $pin_cell] ? "SRAM" : "flops"}] $item
            }
            dict for {class items} $classes {
                if {![llength $items]} continue
                set sum 0.0
                foreach item $items {
                    set sum [expr {$sum + [lindex $item 0]}]
                }
                puts [format "%s %s: %d clock pins, insertion mean %.1f ps, %.1f ps at %s to %.1f ps at %s" \
                    $clock_name $class [llength $items] [expr {$sum / [llength $items]}] \
                    {*}[lindex $items 0] {*}[lindex $items end]]
            }
            if {$latest > $max_insertion} {
                set over 0
                foreach item $insertions {
                    if {[lindex $item 0] > $max_insertion} {
                        incr over
                    }
                }
                lappend faults [format "%s insertion %.1f ps at %s over %.0f ps (%d pins)" \
                    $clock_name $latest [lindex $insertions end 1] $max_insertion $over]
            }
            if {$skew > $max_skew} {
                lappend faults [format "%s skew %.1f ps over %.0f ps" $clock_name $skew $max_skew]
            }
        }
        if {$clocked_macros != [dict size $macros]} {
            lappend faults "[expr {[dict size $macros] - $clocked_macros}] of [dict size $macros] SRAMs have no clock in [join $clock_names {, }]"
        }
    }

    # The timer holds the clock-path limits but has no command that returns
    # them, and its own max-slew check leaves them out once clocks are
    # propagated. They are read back from the timer's write_sdc instead.
    set handle [file tempfile written]
    close $handle
    write_sdc -no_timestamp $written
    set handle [open $written]
    set lines [split [read $handle] "\n"]
    close $handle
    file delete $written
    set limits {}
    foreach line $lines {
        if {![string match "set_max_transition *" $line] || ![string match {*\[get_clocks *} $line]} continue
        if {![regexp {^set_max_transition (-clock_path |-data_path )?(-rise |-fall )?([0-9.eE+-]+) \[get_clocks \{([^\}]+)\}\]$} \
                $line -> path edge value name]} {
            error "unparsed line in the timer's SDC: $line"
        }
        if {$path eq "-data_path "} continue
        # A line with neither -clock_path nor -data_path holds both.
        foreach edge [expr {$edge eq "" ? {rise fall} : [string range [string trim $edge] 1 end]}] {
            dict set limits $name $edge $value
        }
    }

    # slew at every tree pin, each edge against its own limit
    foreach clock_name $clock_names {
        if {![dict exists $tree_pins $clock_name]} {
            error "no clock-tree pins found for $clock_name"
        }
        set clock_limits [expr {[dict exists $limits $clock_name] ? [dict get $limits $clock_name] : {}}]
        set slews {}
        set over {}
        set no_slew {}
        set missing {rise {} fall {}}
        foreach pin [dict get $tree_pins $clock_name] {
            set name [get_full_name $pin]
            set worst {}
            set excess {}
            foreach edge {rise fall} {
                if {![has_arrival $pin $edge]} {
                    dict lappend missing $edge $name
                }
                set slew [get_property $pin slew_max_$edge]
                # The timer leaves a zero where no arc sets a slew.
                if {![string is double -strict $slew] || $slew <= 0.0} {
                    lappend no_slew "$name $edge"
                    continue
                }
                if {![llength $worst] || $slew > [lindex $worst 0]} {
                    set worst [list $slew $name $edge]
                }
                if {[dict exists $clock_limits $edge]} {
                    set margin [expr {$slew - [dict get $clock_limits $edge]}]
                    if {$margin > 0.0 && (![llength $excess] || $margin > [lindex $excess 3])} {
                        set excess [list $slew $name $edge $margin]
                    }
                }
            }
            if {[llength $worst]} {
                lappend slews $worst
            }
            if {[llength $excess]} {
                lappend over $excess
            }
        }
        set slews [lsort -real -decreasing -index 0 $slews]
        set over [lsort -real -decreasing -index 3 $over]
        set over_pins [llength $over]
        set count [llength [dict get $tree_pins $clock_name]]
        if {![llength $slews]} {
            lappend faults "no slew at any of the $count tree pins of $clock_name"
            continue
        }
        if {[dict size $clock_limits]} {
            puts [format "%s: %d tree pins, worst slew %.1f ps at %s, %s, %d over" \
                $clock_name $count {*}[lrange [lindex $slews 0] 0 1] [limit_text $clock_limits] $over_pins]
        } else {
            puts [format "%s: %d tree pins, worst slew %.1f ps at %s, no clock-path limit in the SDC" \
                $clock_name $count {*}[lrange [lindex $slews 0] 0 1]]
        }
        if {[llength $over]} {
            foreach item [lrange $over 0 9] {
                puts [format "  over %6.1f ps  %s (%s)" {*}[lrange $item 0 2]]
            }
            lappend faults [format "%s slew %.1f ps at %s over %.1f ps (%d pins)" \
                $clock_name [lindex $over 0 0] [lindex $over 0 1] \
                [dict get $clock_limits [lindex $over 0 2]] $over_pins]
        } else {
            foreach item [lrange $slews 1 2] {
                puts [format "  slew %6.1f ps  %s (%s)" {*}$item]
            }
        }

        # edges the timer carries to the tree pins
        if {[llength $no_slew]} {
            lappend faults "$clock_name has no slew at [llength $no_slew] tree pin edges, such as [lindex $no_slew 0]"
        }
        foreach edge {rise fall} {
            set names [dict get $missing $edge]
            if {![llength $names]} continue
            puts "$clock_name: [llength $names] of $count tree pins have no [dict get {rise rising fall falling} $edge] clock arrival in $mode mode, such as [lindex $names 0]"
            # In shift mode the timer carries only the falling edge through the
            # kit's clock gates, so a pin behind a gate with no rising arrival is
            # counted, not failed. Its rising slew comes from the delay
            # calculator all the same and is checked above.
            if {$mode eq "func" || $edge eq "fall"} {
                lappend faults "$clock_name reaches [llength $names] tree pins with no [dict get {rise rising fall falling} $edge] edge in $mode mode"
            }
        }

        # clock pins of flops and SRAMs alone, in functional mode, reported against nothing here
        if {$mode ne "func"} continue
        set sink_slews {}
        foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                error "no slew at [get_full_name $pin]"
            }
            lappend sink_slews [list $slew [get_full_name $pin]]
        }
        set sink_slews [lsort -real -decreasing -index 0 $sink_slews]
        set over_55 [llength [lmap item $sink_slews {expr {[lindex $item 0] > 55.0 ? 1 : [continue]}}]]
        puts [format "%s: %d clock pins, worst slew %.1f ps at %s, %d over 55 ps" \
            $clock_name [llength $sink_slews] {*}[lindex $sink_slews 0] $over_55]
    }

    if {[llength $faults]} {
        foreach fault $faults {
            puts "fault: $fault"
        }
        fail "[lindex $faults 0] ([llength $faults] faults at $corner $mode)"
    }
    puts "PASS $check"
}

if {[catch main message]} {
    fail $message
}
exit 0
