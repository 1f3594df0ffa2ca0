# Global and detailed routing of oxt_ntt, with repair at global route
source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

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
# SRAM inputs and the registers that sample input ports moved further in
# release 1.0, because the estimate overloads the clock nets that launch
# them (FF hold 4 ps worse on average, 21 ps at worst among the repaired
# paths). Their capture clock pins carry 14 ps more hold uncertainty while
# the repair runs, and the sign-off constraints never see it.
set repair_hold_extra 14
set sram_clock_pins [get_pins -of_objects [get_cells -hier -filter "ref_name == $sram_master"] -filter "name == clk"]
set port_inputs [get_ports {in_valid in_data[*] out_ready cmd_valid cmd_data[*] scan_in[*] ring_in_valid ring_in_data[*] ring_out_ready}]
set port_registers [get_cells -of_objects [get_pins [get_fanout -from $port_inputs -endpoints_only -flat]]]
set port_clock_pins [get_pins -of_objects $port_registers -filter "is_clock"]
set repair_hold_pins [concat $sram_clock_pins $port_clock_pins]
puts "route: [llength $sram_clock_pins] SRAM and [llength $port_clock_pins] port register clock pins get $repair_hold_extra ps more hold uncertainty in repair"
set_clock_uncertainty -hold [expr {10 + $repair_hold_extra}] $repair_hold_pins
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
unset_clock_uncertainty -hold $repair_hold_pins
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# Legalizing the hold buffers with the setup repair's cells took setup at SS
# from -7.3 to -29.9 ps in a release 1.1 build, so setup is repaired once
# more on the legal placement. A stop with RSZ-0074 (a global route that
# misses a pin) keeps the changes made up to it.
if {[catch {repair_timing -setup -repair_tns 100 -verbose} message]} {
    puts "route: second setup repair stopped, $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing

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
