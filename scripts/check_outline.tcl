# Outline of the built oxt_ntt against the one fixed at RTL freeze
# openroad -exit scripts/check_outline.tcl, with SYNTH_NETLIST and OUTLINE_ODB set
source flow/settings.tcl
source flow/outline.tcl

set faults {}
proc fault {text} {
    lappend ::faults $text
}

foreach name {SYNTH_NETLIST OUTLINE_ODB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL check_outline: $name is not set or names no file"
        exit 1
    }
}

# built outline
set built_db [odb::dbDatabase_create]
odb::read_db $built_db $::env(OUTLINE_ODB)
set built_block [[$built_db getChip] getBlock]
set die [$built_block getDieArea]
set core [$built_block getCoreArea]
set dbu [[$built_db getTech] getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set expected [list 0 0 $die_width $die_height]
set found [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
foreach want $expected have $found {
    if {abs($want - $have) > 0.001} {
        fault "die is $found um, not $expected"
        break
    }
}
set expected [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set found [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
foreach want $expected have $found {
    if {abs($want - $have) > 0.01} {
        fault "core is $found um, not $expected"
        break
    }
}

# netlist fill at the fixed height and one step either side
load_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set block [ord::get_db_block]
set fills {}
foreach steps {-1 0 1} {
    set height [expr {$die_height + $steps * $height_step}]
    set fill [expr {100 * [planned_fill $block [expr {$aspect * $height}] $height]}]
    dict set fills $steps $fill
    puts [format "check_outline: die height %.2f um, planned utilization %.2f%%" $height $fill]
}
set target [expr {100 * $utilization}]
set fixed [dict get $fills 0]
if {abs($fixed - $target) > $outline_tolerance} {
    fault [format "the netlist fills %.2f%% of the fixed core, beyond %.1f points of %.0f%%" $fixed $outline_tolerance $target]
}
foreach steps {-1 1} {
    if {abs([dict get $fills $steps] - $target) < abs($fixed - $target)} {
        fault [format "a die height of %.2f um comes nearer %.0f%% than the fixed one" \
            [expr {$die_height + $steps * $height_step}] $target]
    }
}

if {[llength $faults]} {
    foreach text $faults {
        puts "FAIL check_outline: $text"
    }
    exit 1
}
puts [format "PASS check_outline: die %.2f x %.2f um, planned utilization %.2f%%" $die_width $die_height $fixed]
