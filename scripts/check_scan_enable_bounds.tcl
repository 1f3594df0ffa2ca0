# The test mode's scan_en bounds between the clocks, on the final layout at SS
# ODB=... SPEF=... [SDC=constraints/test.sdc] openroad -exit scripts/check_scan_enable_bounds.tcl
# The paths from scan_en launched on one clock into the other's registers
# must exist, and their setup must be held to the 10,000 ps bound, not to the
# 1,000 ps crossing bound.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc main {} {
    set odb [setting ODB]
    set spef [setting SPEF]
    set sdc [setting SDC constraints/test.sdc]
    foreach file [list $odb $spef $sdc] {
        if {$file eq "" || ![file exists $file]} {
            error "missing '$file' (set ODB and SPEF)"
        }
    }
    uplevel #0 source flow/settings.tcl
    load_database $odb {ss}
    read_spef -corner ss $spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    set faults 0
    foreach {from to} {clk ring_clk ring_clk clk} {
        set ends [find_timing_paths -from [get_clocks $from] -through [get_ports scan_en] -to [get_clocks $to] \
                      -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} {
            puts "fault: no path from scan_en launched on $from into $to"
            incr faults
            continue
        }
        set least 1e12
        set worst 1e12
        set unbounded 0
        foreach end $ends {
            if {![$end is_path_delay]} {
                incr unbounded
            }
            set least [expr {min($least, [sta::time_sta_ui [$end data_required_time]])}]
            set worst [expr {min($worst, [get_property $end slack])}]
        }
        puts [format "scan_en %s to %s: %d ends, least required %.1f ps, worst slack %.1f ps" $from $to [llength $ends] $least $worst]
        if {$unbounded || $least < 5000.0} {
            puts "fault: scan_en $from to $to has $unbounded ends under no path delay, least required $least ps, not the 10,000 ps bound"
            incr faults
        }
        if {$worst < 0.0} {
            puts "fault: scan_en $from to $to misses its bound by [expr {-$worst}] ps"
            incr faults
        }
    }
    if {$faults} {
        puts "FAIL check_scan_enable_bounds: $faults faults"
        exit 1
    }
    puts "PASS check_scan_enable_bounds"
}

if {[catch main message]} {
    puts "FAIL check_scan_enable_bounds: $message"
    exit 1
}
