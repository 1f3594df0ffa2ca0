# Block figures for check_timing_model.py at one corner
# CORNER=ss|ff ODB=... SPEF=... PORTS="..." openroad -exit scripts/check_timing_model.tcl

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc main {} {
    set corner [setting CORNER]
    set odb [setting ODB]
    set spef [setting SPEF]
    set sdc [setting SDC constraints/func.sdc]
    set ports [setting PORTS]
    set load [setting LOAD 10]
    if {$corner ni {ss ff}} {
        error "CORNER must be ss or ff, not '$corner'"
    }
    foreach file [list $odb $spef $sdc] {
        if {$file eq "" || ![file exists $file]} {
            error "missing '$file' (set ODB, SPEF and SDC)"
        }
    }
    if {![llength $ports]} {
        error "no ports given (set PORTS)"
    }

    # the corner as the flow loads it, then the final parasitics
    uplevel #0 source flow/settings.tcl
    load_database $odb [list $corner]
    read_spef -corner $corner $spef

    # The SDC as the model is written: no driving cell, no source latency and
    # scan_en free.
    # Uncertainty is left out too, because the model's checks carry none and
    # the top adds its own.
    set ::clock_tree_built 1
    rename ::set_driving_cell ""
    proc ::set_driving_cell {args} {}
    read_sdc $sdc
    unset_case_analysis [get_ports scan_en]
    set_clock_latency -source 0 [all_clocks]
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    set_load $load [all_outputs]

    foreach name $ports {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            error "the block has no port $name"
        }
        set direction [get_property $port direction]
        foreach rf {rise fall} {
            set found 0
            if {$direction eq "input"} {
                # Setup is the period less the port's arrival and the slack,
                # hold the port's arrival less the slack. The worst end counts.
                # A port with an input delay on each clock (scan_en) also has
                # ends launched on the other clock, under the crossing bound.
                # The model has no arc for those, but each clock they reach
                # must also be reached from its own.
                set crossed {}
                set captured {}
                foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
                                 -group_path_count 1000 -endpoint_path_count 1] {
                    set launch [get_property $end startpoint_clock]
                    set capture [get_property $end endpoint_clock]
                    if {$launch eq "" || $capture eq ""} {
                        error "$name: path end at [get_full_name [get_property $end endpoint]] is not between registers of a clock"
                    }
                    if {[get_name $launch] ne [get_name $capture]} {
                        dict set crossed [get_name $capture] [get_full_name [get_property $end endpoint]]
                        continue
                    }
                    dict set captured [get_name $capture] 1
                    set arrival [get_property [lindex [get_property $end points] 0] arrival]
                    set slack [get_property $end slack]
                    set clock_port [get_full_name [lindex [get_property $capture sources] 0]]
                    if {[$end min_max] eq "max"} {
                        set type setup_rising
                        set value [expr {[get_property $capture period] - $arrival - $slack}]
                    } else {
                        set type hold_rising
                        set value [expr {$arrival - $slack}]
                    }
                    set key [list $clock_port $type]
                    if {![info exists worst($key)] || $value > $worst($key)} {
                        set worst($key) $value
                    }
                    incr found
                }
                dict for {clock endpoint} $crossed {
                    if {![dict exists $captured $clock]} {
                        error "$name: path end at $endpoint is not between registers of one clock"
                    }
                }
                foreach key [lsort [array names worst]] {
                    puts [format "FIGURE %s %s %s %s %.5f" $name {*}$key $rf $worst($key)]
                }
                array unset worst
            } else {
                # clock to output: the latest arrival at the port
                foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
                    set launch [get_property $end startpoint_clock]
                    if {$launch eq ""} {
                        error "$name: the path to it starts at no clock"
                    }
                    set clock_port [get_full_name [lindex [get_property $launch sources] 0]]
                    set arrival [get_property [lindex [get_property $end points] end] arrival]
                    puts [format "FIGURE %s %s rising_edge %s %.5f" $name $clock_port $rf $arrival]
                    incr found
                }
            }
            if {!$found} {
                error "$name: no timed path for $rf"
            }
        }
    }
    puts "DONE"
}

if {[catch main message]} {
    puts "ERROR $message"
    exit 1
}
exit 0
