# Workload power at TT by class of cell: ODB=... SPEF=... ACTIVITY=... [REPORT=...] openroad -exit scripts/power_breakdown.tcl

set check power_breakdown
set sram_master fakeram_256x64
set min_annotated 0.99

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

proc figure {value what} {
    if {![string is double -strict $value] || [regexp -nocase {nan|inf} $value]} {
        error "unparsed figure '$value' for $what"
    }
    return [expr {double($value)}]
}

proc main {} {
    global check sram_master min_annotated

    # inputs
    set odb [setting ODB]
    set spef [setting SPEF]
    set activity [setting ACTIVITY]
    set sdc [setting SDC constraints/func.sdc]
    set limits [setting LIMITS signoff/oxt_ntt.limits.toml]
    set report [setting REPORT]
    set work [setting CHECK_DIR build/checks/power_breakdown]
    if {$report ne ""} {
        file delete $report
    }
    foreach {name file} [list ODB $odb SPEF $spef ACTIVITY $activity SDC $sdc LIMITS $limits] {
        if {$file eq "" || ![file isfile $file]} {
            error "missing $name '$file'"
        }
    }
    file mkdir $work

    # fixed SRAM power of the sign-off configuration
    set handle [open $limits]
    set text [read $handle]
    close $handle
    if {![regexp -line "^\\s*macro_mw\\.$sram_master\\s*=\\s*(\\S+)" $text -> sram_mw]} {
        error "no macro_mw.$sram_master in $limits"
    }
    set sram_mw [figure $sram_mw "macro_mw.$sram_master in $limits"]

    suppress_message STA 1212
    read_db $odb
    set block [ord::get_db_block]

    # flavours on the layout
    set used {}
    foreach inst [$block getInsts] {
        if {[regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> suffix]} {
            dict set used $suffix 1
        }
    }
    # The SDC drives the inputs with an RVT buffer, so RVT is read on an all-LVT layout too.
    dict set used R 1

    # TT libraries, as the platform's config.mk names them
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
    set libraries {}
    set flavours {}
    foreach {suffix flavour} {L LVT R RVT SL SLVT} {
        if {![dict exists $used $suffix]} continue
        lappend flavours $flavour
        dict for {group release} $releases {
            lappend libraries $nldm/asap7sc7p5t_${group}_${flavour}_TT_nldm_$release
        }
    }

    # The SRAM view is read with a combinational arc from clk to rd_out instead of the kit's rising_edge arc.
    # With the kit's arc the timer takes rd_out for a register output and drops its workload activity.
    set sram_lib $nldm/$sram_master.lib
    if {![file exists $sram_lib]} {
        error "missing $sram_lib"
    }
    set handle [open $sram_lib]
    set text [read $handle]
    close $handle
    set bus [string first "bus(rd_out)" $text]
    set arc [string first "timing_type : rising_edge;" $text $bus]
    set next_pin [string first "pin(" $text $bus]
    if {$bus < 0 || $arc < 0 || ($next_pin >= 0 && $arc > $next_pin)} {
        error "no rising_edge arc on rd_out in $sram_lib"
    }
    set text [string replace $text $arc [expr {$arc + [string length "timing_type : rising_edge;"] - 1}] \
        "timing_type : combinational;"]
    set power_view $work/${sram_master}_power.lib
    set handle [open $power_view w]
    puts -nonewline $handle $text
    close $handle
    lappend libraries $power_view

    foreach library $libraries {
        if {![file exists $library]} {
            error "missing $library"
        }
        read_liberty $library
    }
    puts "TT: [llength $libraries] Liberty files ([join $flavours {, }] and $sram_master)"

    # parasitics and constraints
    read_spef $spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    puts "parasitics $spef"
    puts "constraints $sdc"

    # workload activity
    set handle [open $activity]
    set entries 0
    while {[gets $handle line] >= 0} {
        if {![string match {set "::so::activity(*} $line]} continue
        if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> key density duty]} {
            close $handle
            error "unparsed activity line: $line"
        }
        set key [subst -nocommands -novariables $key]
        set toggles($key) [list [figure $density "density of $key"] [figure $duty "duty of $key"]]
        incr entries
    }
    close $handle
    if {$entries == 0} {
        error "no activity in $activity"
    }
    set matched 0
    foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity \
            [get_ports *] sta::set_power_input_port_activity] {
        foreach object $objects {
            set key [string map {\\ {} / .} [get_full_name $object]]
            if {[info exists toggles($key)]} {
                $setter $object {*}$toggles($key)
                incr matched
            }
        }
    }
    if {$matched != $entries} {
        puts "note: [expr {$entries - $matched}] of $entries activity entries name no pin or port"
    }

    # activity as the power sees it
    set pins 0
    set unannotated 0
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
            incr pins
            if {[lindex [get_property $pin activity] 2] ni {user clock constant}} {
                incr unannotated
            }
        }
    }
    set share [expr {$pins ? double($pins - $unannotated) / $pins : 0.0}]
    puts [format "activity: %d entries from %s, %d of %d pins annotated (%.2f%%)" \
        $entries $activity [expr {$pins - $unannotated}] $pins [expr {100 * $share}]]
    if {$share < $min_annotated} {
        error [format "only %.2f%% of the pins have workload activity" [expr {100 * $share}]]
    }

    # clock tree from each clock port to the clock pins
    set registers {}
    foreach inst [all_registers -cells -edge_triggered] {
        dict set registers [[sta::sta_to_db_inst $inst] getName] 1
    }
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "no net on clock port [get_full_name $source]"
            }
            lappend nets [$port getNet]
        }
    }
    set tree {}
    set seen {}
    set data_loads 0
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set db_inst [$iterm getInst]
            set name [$db_inst getName]
            set master [[$db_inst getMaster] getName]
            if {[[$db_inst getMaster] isBlock] || [dict exists $registers $name]} continue
            set cell [get_lib_cells -quiet */$master]
            set pin [get_lib_pins -quiet */$master/[[$iterm getMTerm] getName]]
            if {$cell eq "" || $pin eq ""} {
                error "no Liberty view for $name ($master) on clock net [$net getName]"
            }
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                dict set tree $name [expr {[get_property $cell is_buffer] ? "buffers" : "inverters"}]
            } elseif {[get_property $pin is_clock]} {
                dict set tree $name gates
            } else {
                incr data_loads
                continue
            }
            foreach output [$db_inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    set tree_kinds {buffers 0 inverters 0 gates 0}
    foreach kind [dict values $tree] {
        dict incr tree_kinds $kind
    }

    # power and area by instance
    set classes {clock_tree registers hold_buffers combinational macros}
    set labels {clock_tree "clock tree" registers registers hold_buffers "hold buffers"
        combinational "other logic" macros "macros"}
    foreach class $classes {
        dict set sums $class {0 0.0 0.0 0.0 0.0 0.0}
    }
    set fill {0 0.0}
    set taps {0 0.0}
    set scene [sta::cmd_scene]
    set total {0.0 0.0 0.0 0.0}
    foreach inst [sta::network_leaf_instances] {
        set db_inst [sta::sta_to_db_inst $inst]
        set master [$db_inst getMaster]
        set name [$db_inst getName]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        switch -- [$master getType] {
            CORE_SPACER {
                set fill [list [expr {[lindex $fill 0] + 1}] [expr {[lindex $fill 1] + $area}]]
                continue
            }
            CORE_WELLTAP {
                set taps [list [expr {[lindex $taps 0] + 1}] [expr {[lindex $taps 1] + $area}]]
                continue
            }
        }
        set cell [$inst liberty_cell]
        if {$cell eq "NULL"} {
            error "no Liberty view for $name ([$master getName])"
        }
        if {[$master isBlock]} {
            set class macros
        } elseif {[string match hold* $name]} {
            set class hold_buffers
        } elseif {[dict exists $tree $name]} {
            set class clock_tree
        } elseif {[dict exists $registers $name]} {
            set class registers
        } else {
            set class combinational
        }
        set power {}
        foreach value [sta::instance_power $inst $scene] {
            lappend power [figure $value "power of $name"]
        }
        set sum [dict get $sums $class]
        set row [list [expr {[lindex $sum 0] + 1}] [expr {[lindex $sum 1] + $area}]]
        foreach index {0 1 2 3} {
            lappend row [expr {[lindex $sum [expr {$index + 2}]] + 1e3 * [lindex $power $index]}]
            lset total $index [expr {[lindex $total $index] + 1e3 * [lindex $power $index]}]
        }
        dict set sums $class $row
    }

    # The instances must add up to the timer's own total, which it sums in another order.
    set design [lindex [sta::design_power $scene] 3]
    set design_mw [expr {1e3 * [figure $design "design power"]}]
    if {abs($design_mw - [lindex $total 3]) > 1e-4 * $design_mw} {
        error [format "instances add up to %.4f mW, the design to %.4f mW" [lindex $total 3] $design_mw]
    }
    foreach class {clock_tree registers macros} {
        if {[lindex [dict get $sums $class] 0] == 0} {
            error "no cells in class [dict get $labels $class]"
        }
    }

    # fixed SRAM power on top of the Liberty figures
    set sram_count [lindex [dict get $sums macros] 0]
    set sram_fixed [expr {$sram_count * $sram_mw}]
    set macros [dict get $sums macros]
    lset macros 5 [expr {[lindex $macros 5] + $sram_fixed}]
    dict set sums macros $macros

    # table
    set lines {}
    lappend lines "oxt_ntt workload power at TT, [file tail $odb]"
    lappend lines [format "%-14s %7s %10s %10s %10s %10s %10s" class cells "area um2" internal switching leakage "total mW"]
    set cells 0
    set cell_area 0.0
    set grand 0.0
    foreach class $classes {
        lassign [dict get $sums $class] count area internal switching leakage power
        lappend lines [format "%-14s %7d %10.1f %10.3f %10.3f %10.3f %10.3f" \
            [dict get $labels $class] $count $area $internal $switching $leakage $power]
        if {$class ne "macros"} {
            incr cells $count
            set cell_area [expr {$cell_area + $area}]
        }
        set grand [expr {$grand + $power}]
    }
    lassign [dict get $sums macros] macro_count macro_area
    lappend lines [format "%-14s %7d %10.1f %10.3f %10.3f %10.3f %10.3f" total [expr {$cells + $macro_count}] \
        [expr {$cell_area + $macro_area}] {*}[lrange $total 0 2] $grand]
    lappend lines ""
    lappend lines [format "cell area %.1f um2 in %d standard cells, taps (%d, %.1f um2) and fill (%d, %.1f um2) aside" \
        $cell_area $cells [lindex $taps 0] [lindex $taps 1] [lindex $fill 0] [lindex $fill 1]]
    lappend lines ""
    lappend lines "notes"
    lappend lines [format "  The macro total adds %.1f mW a macro from %s (%d x %.1f = %.1f mW) to the Liberty power, as the sign-off power_mw does." \
        $sram_mw $limits $sram_count $sram_mw $sram_fixed]
    lappend lines "  The internal, switching and leakage columns hold the Liberty power alone, like the sign-off figures of those names."
    lappend lines [format "  The clock tree is every buffer, inverter and clock gate from a clock port to the clock pins (%d, %d and %d)." \
        {*}[dict values $tree_kinds]]
    if {$data_loads} {
        lappend lines "  $data_loads data inputs sit on clock nets, and their cells keep their own class."
    }
    lappend lines "  The sign-off combinational figure holds the hold buffers and the other logic together."
    lappend lines [format "  Fill is left out of the cell area, but report_utilization counts it on a finished layout (%.1f um2 here)." \
        [expr {$cell_area + [lindex $fill 1]}]]
    lappend lines "  The sign-off workload activity comes from a run without cell delays, so glitch power is left out."
    lappend lines "parasitics $spef"
    lappend lines "activity $activity"

    set text [join $lines "\n"]
    puts $text
    if {$report ne ""} {
        file mkdir [file dirname $report]
        set handle [open $report.part w]
        puts $handle $text
        close $handle
        file rename -force $report.part $report
        puts "written $report"
    }
}

if {[catch main message]} {
    fail $message
}
exit 0
