# Fill, final database and DEF, parasitics and final timing of oxt_ntt, then the GDS
source flow/settings.tcl
source flow/checks.tcl
source flow/reports.tcl

set corners {ss ff}
load_database $build/5_2_eco.odb $corners

# fill
# Decap cells carry M1 inside them and, placed after routing, can break
# spacing to the router's M1 patches, so the rows get plain fillers only.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
set faults [report_faults supplies [supply_faults]]
if {$faults} {
    error "finish: $faults supply faults"
}

# Extraction drops the router's patches, so the database and DEF go out first.
write_stage 6_final

# parasitics
define_process_corner -ext_model_index 0 X
extract_corners $build/6_final $corners

# final timing, functional mode
set ::clock_tree_built 1
read_mode func
report_corners $build/reports/6_final_slack.txt $corners
report_timing $build/reports/6_final_timing.txt
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end \
        > $build/reports/6_final_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end \
        > $build/reports/6_final_hold_$corner.txt
}
report_clocks $build/reports/6_final_clocks.txt $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/6_final_electrical.txt
report_utilization $build/reports/6_final_utilization.txt
report_vt $build/reports/6_final_vt.txt
report_hold_buffers $build/reports/6_final_hold_buffers.txt
report_ir $build/reports/6_final_ir.txt ss

# picture of the routed block, supply grid hidden
save_image -width 800 \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    $build/reports/6_final.png

# GDS
# The kit's layer properties name its LEFs relative to the DEF's folder. A
# run-time copy in the kit folder names the seven-layer stack and the cell
# LEFs by absolute path instead, so the vias stream wherever the DEF lies.
set handle [open $platform/KLayout/asap7.lyt]
set technology [read $handle]
close $handle
set lefs [concat [list [file normalize $tech_lef]] [lmap lef $cell_lefs {file normalize $lef}]]
set entries [join [lmap lef $lefs {string cat "<lef-files>" $lef "</lef-files>"}] ""]
if {![regsub {<lef-files>[^<]*</lef-files>} $technology $entries technology]} {
    error "finish: no <lef-files> entry in $platform/KLayout/asap7.lyt"
}
set handle [open $kit/asap7_7m.lyt w]
puts -nonewline $handle $technology
close $handle

# Every cell's layout comes from the kit's GDS. The SRAM has none in the kit
# and stays an empty cell (GDS_ALLOW_EMPTY, set by the Makefile).
set layouts [list $platform/gds/asap7sc7p5t_28_L_220121a.gds]
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
    -rd in_files=[join $layouts " "] -rd seal_file= -rd layer_map= \
    -rd out_file=$build/6_final.gds -rd tech_file=$kit/asap7_7m.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
