# Planned utilization of an outline from the netlist's area

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc master_area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# An endcap at each end of every row segment (each macro cuts its rows in
# two), and a tap per 50 um of free row, staggered by 25 um between rows.
proc tap_estimate {core_width core_height} {
    global halo sram_master tap_cell
    set row_height 0.27
    set tap_pitch 50.0
    set tap_area [master_area [[ord::get_db] findMaster $tap_cell]]
    set sram [[ord::get_db] findMaster $sram_master]
    set macro_width [microns [$sram getWidth]]
    set macro_height [microns [$sram getHeight]]
    set rows [expr {$core_height / $row_height}]
    set macro_rows [expr {14 * ($macro_height + 2 * $halo) / $row_height}]
    set keepout [expr {14 * ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
    set taps [expr {($core_width * $core_height - $keepout) / $row_height / $tap_pitch}]
    return [expr {(2 * ($rows + $macro_rows) + $taps) * $tap_area}]
}

# Cells, the growth of every flop into a scan flop, macros and the tap
# estimate over the core of a die with the flow's margin
proc planned_fill {block die_width die_height} {
    global scan_flop margin
    set scan_area [master_area [[ord::get_db] findMaster $scan_flop]]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [master_area $master]}]
        if {[string match DFFHQN* [$master getName]]} {
            set area [expr {$area + $scan_area - [master_area $master]}]
        }
    }
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    return [expr {($area + [tap_estimate $core_width $core_height]) / ($core_width * $core_height)}]
}
