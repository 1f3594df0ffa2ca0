# Kit, libraries and loading for every OpenROAD stage

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set_thread_count $::env(THREADS)

# The kit's libraries repeat a harmless warning thousands of times.
suppress_message STA 1212

# derived seven-layer technology first, then cells and the SRAM
set tech_lef $kit/asap7_tech_7m.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef]

# SS corner, LVT. The RVT buffer library is read only for the port driver
# (BUFx4_ASAP7_75t_R), and its cells are kept out of the netlist.
set nldm $platform/lib/NLDM
set libs_ss [list \
    $nldm/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $nldm/fakeram_256x64.lib]

# FF corner, the same files, read beside SS from the clock tree on. The SRAM
# has only its typical view, so it is read at both.
set libs_ff [string map {_SS_ _FF_} $libs_ss]

set supply_voltage 0.63
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set scan_flop SDFHx1_ASAP7_75t_L
set sram_master fakeram_256x64
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan and scan
# The outline was derived at RTL freeze from the frozen netlist at 46%
# starting utilization, on a 1.5:1 die whose height steps by 4.32 um. One
# step of height moves the fill by about 2.4 points, so a netlist more than
# 1.2 points from 46% would have been given another outline.
set die_width 246.24
set die_height 164.16
set margin 2.16
set utilization 0.46
set outline_tolerance 1.2
set height_step 4.32
set aspect 1.5
set halo 1.08
set channel 12.0
set scan_chains 8
set ring_chain 7

# With corners named (ss, ff), each gets its own Liberty from libs_CORNER.
proc load_libraries {{corners {}}} {
    global tech_lef cell_lefs libs_ss
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    if {![llength $corners]} {
        foreach lib $libs_ss {
            read_liberty $lib
        }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ::libs_$corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Extracted parasitics written to STEM_CORNER.spef for each corner named. The
# kit has one set of extraction rules, so every corner gets the same
# parasitics, each in its own file.
proc extract_to_spef {stem corners} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner $corners {
        write_spef ${stem}_$corner.spef
    }
}

# the same for the corners loaded, read back
proc extract_corners {stem corners} {
    extract_to_spef $stem $corners
    foreach corner $corners {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# cell choice and RC of the derived stack, once a design is linked
proc set_parasitics {} {
    global kit dont_use
    set_dont_use $dont_use
    source $kit/setRC.tcl
}

proc set_layers {} {
    global signal_layers clock_layers
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# A mode's constraints. Each mode file sources the common one.
proc read_mode {mode} {
    read_sdc constraints/$mode.sdc
}

# With scan_en left free, its own paths would be timed at the functional
# period, and into ring_clk by the crossing bound. It switches only around
# shift, at 100 MHz, so the flow bounds its setup by that period instead.
# Its hold check stays, against both clocks with the SDC's minimum of 0, as
# the test mode times it in sign-off.
proc free_scan_enable {} {
    set_max_delay 10000 -from [get_ports scan_en]
}

proc load_database {odb {corners {}}} {
    load_libraries $corners
    read_db $odb
    set_parasitics
    set_layers
}

proc write_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
}
