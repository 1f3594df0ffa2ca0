# Global and detailed routing of oxt_ntt, with repair at global route
source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/scan.tcl

# Moved and new cells go to legal sites, and the nets they touch are routed again.
proc legalize_and_reroute {{congestion_report ""}} {
    global_route -start_incremental
    detailed_placement
    if {$congestion_report eq ""} {
        global_route -end_incremental
    } else {
        global_route -end_incremental -congestion_report_file $congestion_report
    }
    check_placement -verbose
    global_connect
    estimate_parasitics -global_routing
}

set corners {ss ff}
load_database $build/4_cts.odb $corners
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_mode func
unset_case_analysis [get_ports scan_en]
free_scan_enable

# global route
# Without -allow_congestion the router stops on overflow, so detailed routing never starts on a congested layout.
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $build/reports/5_1_global_route_pre_repair_slack.txt $corners

# repair on global-route parasitics, then legalize and reroute what moved
# Extracted wires ran up to 4% over the slew limit where the global-route
# estimate met it with a 10% margin (scan flops, which have only the x1 drive,
# on 25 fF nets), so repair keeps a margin of 20% on slew and load.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100 -verbose
# A hold margin of 10 ps keeps most scan hops on one leaf net (about 14 ps
# of slack) free of buffers, and covers most of what extraction moves.
# SRAM inputs and paths from input ports moved further in release 1.0,
# because the estimate overloads the clock nets that launch them (FF hold
# 4 ps worse on average, 21 ps at worst among the repaired paths). While
# the repair runs, the SRAM clock pins carry 14 ps more hold uncertainty,
# and the input ports a minimum input delay 14 ps under their own, so the
# scan hops into the port registers keep the common margin. The sign-off
# constraints never see either.
set repair_hold_extra 14
set sram_clock_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram_master"] -filter "name == clk"]
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_flops [get_full_name $cell] 1
}
set repair_ports {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] in [concat $async_inputs scan_en]} continue
    set clock clk
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {[dict exists $ring_flops [get_full_name [get_cells -of_objects $pin]]]} {
            set clock ring_clk
            break
        }
    }
    dict lappend repair_ports $clock $port
}
# The SDC's own references (core_clock, ring_clock) are reused, so that the
# minimum delays go back exactly: the register nearest the mean moves with
# the parasitics.
proc set_repair_input_min {delay} {
    global repair_ports core_clock ring_clock
    set references [dict create clk $core_clock ring_clk $ring_clock]
    dict for {clock ports} $repair_ports {
        set_input_delay {*}[dict get $references $clock] -min $delay $ports
    }
}
puts "route: [llength $sram_clock_pins] SRAM clock pins and [llength [concat {*}[dict values $repair_ports]]] input ports get $repair_hold_extra ps more hold margin in repair"
set_clock_uncertainty -hold [expr {10 + $repair_hold_extra}] $sram_clock_pins
set_repair_input_min [expr {-$repair_hold_extra}]

# In release 1.2, scan hops between two leaf nets lost up to 18 ps of FF
# hold from global route to extraction, and 3% of them more than 8 ps,
# while hops inside one leaf net lost 12 ps at most. The flops at the
# capturing end of a hop between leaf nets carry 8 ps more hold uncertainty
# while the repair runs.
set hop_extra 8
set hop_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || $si eq ""} continue
    set source [net_source [$si getNet]]
    if {$source eq "" || [string match *dbBTerm* $source] || ![is_flop [[$source getMaster] getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne [[$source findITerm CLK] getNet]} {
        lappend hop_clock_pins [get_pins [$inst getName]/CLK]
    }
}
puts "route: [llength $hop_clock_pins] flops at the end of a scan hop between leaf nets get $hop_extra ps more hold margin in repair"
set_clock_uncertainty -hold [expr {10 + $hop_extra}] $hop_clock_pins
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
unset_clock_uncertainty -hold $sram_clock_pins
unset_clock_uncertainty -hold $hop_clock_pins
set_repair_input_min 0
legalize_and_reroute $build/reports/5_1_congestion_repair.rpt

# Legalizing the hold buffers with the setup repair's cells took setup at SS
# from -7.3 to -29.9 ps in a release 1.1 build, so setup is repaired once
# more on the legal placement. A stop with RSZ-0074 (a global route that
# misses a pin) keeps the changes made up to it.
if {[catch {repair_timing -setup -repair_tns 100 -verbose} message]} {
    puts "route: second setup repair stopped, $message"
}
legalize_and_reroute

set_case_analysis 0 [get_ports scan_en]
report_corners $build/reports/5_1_global_route_slack.txt $corners
report_timing $build/reports/5_1_global_route_timing.txt
report_utilization $build/reports/5_1_global_route_utilization.txt
report_hold_buffers $build/reports/5_1_global_route_hold_buffers.txt
write_db $build/5_1_global_route.odb

# Detailed routing starts only with timing nearly met at global route.
set setup_floor -25.0
set setup_worst [sta::worst_slack -scene ss -max]
if {$setup_worst < $setup_floor} {
    error [format "route: setup %.1f ps at SS after global route, under %.1f ps" $setup_worst $setup_floor]
}

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
# there is nothing to repair. check_antennas still runs after detailed routing.

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1

# checks
check_antennas -report_file $build/reports/5_route_antenna.txt
set markers [drt::detailed_route_num_drvs]
set handle [open $build/reports/5_route_checks.txt w]
puts $handle "router DRC markers  $markers"
puts $handle "antenna violations  [ant::antenna_violation_count]"
close $handle
puts "route: $markers DRC markers"

report_utilization $build/reports/5_route_utilization.txt
write_stage 5_route
