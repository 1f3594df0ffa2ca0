# Floorplan of oxt_ntt: outline, macros, rows and taps, pins, power grid
source flow/settings.tcl
source flow/checks.tcl

load_libraries
read_verilog $build/1_synth.v
link_design $design
set_parasitics

set block [ord::get_db_block]

# Outline, fixed at RTL freeze. The frozen netlist fills its core at the 46%
# starting utilization, and a netlist that no longer does stops the floorplan.
source flow/outline.tcl
set fill [planned_fill $block $die_width $die_height]
if {abs(100 * $fill - 100 * $utilization) > $outline_tolerance} {
    error [format "floorplan: the netlist fills %.1f%% of the fixed core, beyond %.1f points of %.0f%%" \
        [expr {100 * $fill}] $outline_tolerance [expr {100 * $utilization}]]
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set sram [[ord::get_db] findMaster $sram_master]
set macro_width [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, planned utilization %.1f%%" \
    $die_width $die_height $core_width $core_height [expr {100 * $fill}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $kit/make_tracks.tcl
set_layers

# macros
proc find_sram {fragment} {
    global block sram_master
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match "*$fragment.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] instances of $sram_master match $fragment"
    }
    return [lindex $found 0]
}

# Snap to the site grid and let place_macro put the pins on M4 tracks.
proc place_sram {fragment x y orientation} {
    global core_x0
    set inst [find_sram $fragment]
    set x [expr {$core_x0 + 0.054 * round(($x - $core_x0) / 0.054)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Tile band: four facing pairs above the port register strip, lane 0 west.
# Bank A is mirrored so that its pins face bank B across the channel.
set port_strip 15.12
set tile_y [expr {$core_y0 + $port_strip}]
set pair_centres {}
for {set lane 0} {$lane < 4} {incr lane} {
    set centre [expr {$core_x0 + $core_width * (2 * $lane + 1) / 8.0}]
    lappend pair_centres $centre
    place_sram u_tilebuf.u_lane${lane}_a [expr {$centre - $channel / 2 - $macro_width}] $tile_y MY
    place_sram u_tilebuf.u_lane${lane}_b [expr {$centre + $channel / 2}] $tile_y R0
}

# North band: three facing pairs of twiddle tables against the core's top edge
set twiddle_y [expr {$core_y1 - $macro_height}]
set pair 0
foreach {west east} {u_stage_fwd u_stage_inv u_flo0 u_fhi0 u_flo1 u_fhi1} {
    set centre [expr {$core_x0 + $core_width * (2 * $pair + 1) / 6.0}]
    place_sram u_twiddle.$west [expr {$centre - $channel / 2 - $macro_width}] $twiddle_y MY
    place_sram u_twiddle.$east [expr {$centre + $channel / 2}] $twiddle_y R0
    incr pair
}

# rows, keep-outs and taps
# tapcell cuts the rows around each macro by the halo, which is the keep-out.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo -halo_width_y $halo

# The tile channels hold slot control, clock gates and the SRAM hold buffers
# that come later, so the placer may fill them only halfway.
foreach centre $pair_centres {
    set x0 [expr {$centre - $channel / 2 + $halo}]
    set x1 [expr {$centre + $channel / 2 - $halo}]
    create_blockage -region [list $x0 $tile_y $x1 [expr {$tile_y + $macro_height}]] -max_density 50
}

# pins
# Spread pins evenly along a stretch of one edge, each on a track of its layer.
proc place_edge_pins {names edge from to} {
    global die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        if {$edge eq "south"} {
            set x [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
            place_pin -pin_name $name -layer M5 -location [list $x 0.12] -pin_size {0.024 0.24}
        } else {
            set y [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
            place_pin -pin_name $name -layer M4 -location [list 0.12 $y] -pin_size {0.24 0.024}
        }
        incr index
    }
}

proc bus {name from to} {
    set bits {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# South: lane l's residues of in_data and out_data under lane l's bank pair
for {set lane 0} {$lane < 4} {incr lane} {
    set names {}
    for {set bit [expr {28 * $lane}]} {$bit < 28 * ($lane + 1)} {incr bit} {
        lappend names "in_data\[$bit\]" "out_data\[$bit\]"
    }
    set centre [lindex $pair_centres $lane]
    place_edge_pins $names south [expr {$centre - $channel / 2 - $macro_width}] \
        [expr {$centre + $channel / 2 + $macro_width}]
}

# South: clk at the middle, ingress and egress handshakes on either side
set middle [expr {$die_width / 2}]
place_edge_pins {clk} south [expr {$middle - 0.5}] [expr {$middle + 0.5}]
place_edge_pins [concat in_valid in_ready [bus in_tile 0 4]] south [expr {$middle - 6.0}] [expr {$middle - 1.0}]
place_edge_pins [concat out_valid out_ready [bus out_tile 0 4]] south [expr {$middle + 1.0}] [expr {$middle + 6.0}]

# West: command, ring, resets and scan, from south to north between the bands
set west_names [concat cmd_valid [bus cmd_data 0 63] cmd_ready cmd_done cmd_error \
    ring_in_valid [bus ring_in_data 0 7] ring_in_ready ring_clk \
    ring_out_valid [bus ring_out_data 0 7] ring_out_ready \
    rst_n ring_rst_n scan_en [bus scan_in 0 7] [bus scan_out 0 7]]
place_edge_pins $west_names west [expr {$tile_y + $macro_height + $halo}] [expr {$twiddle_y - $halo}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

# power grid
source flow/pdn.tcl

# checks
set faults [report_faults macros [macro_faults]]
incr faults [report_faults supplies [supply_faults -floorplanning]]
if {$faults} {
    error "floorplan: $faults faults"
}
report_design_area

write_stage 2_floorplan
