# Placement of oxt_ntt after scan: repair, detailed placement, reports
source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

load_database $build/3_1_global_place.odb
read_mode func
unset_case_analysis [get_ports scan_en]

# The channels' partial blockages steer global placement only. The detailed
# placer takes every blockage as hard, so they go before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

# Every data port gets a buffer at its pin, so that no port meets logic
# directly and the chip sees one known load or driver. The clocks are skipped.
estimate_parasitics -placement
buffer_ports -inputs -outputs

# repair
repair_design
global_connect

# detailed placement
detailed_placement
check_placement -verbose
set faults [report_faults macros [macro_faults]]
incr faults [report_faults supplies [supply_faults]]
if {$faults} {
    error "place: $faults faults"
}

# reports, functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_utilization $build/reports/3_place_utilization.txt
report_vt $build/reports/3_place_vt.txt
report_timing $build/reports/3_place_timing.txt
report_ir $build/reports/3_place_ir.txt
save_picture $build/reports/3_place.png

write_stage 3_place

# congestion estimate, after the database is written
set_global_routing_layer_adjustment $signal_layers 0.25
tee -file $build/reports/3_place_congestion.txt -quiet \
    [list global_route -allow_congestion -verbose -congestion_report_file $build/reports/3_place_congestion.rpt]
