# Detailed route of one eco round of oxt_ntt, in a session of its own
source flow/settings.tcl

set round $::env(ECO_ROUND)
load_database $build/5_2_eco_round${round}_placed.odb

# A new session reads the clock nets' tapered pin patches at their rule's
# double spacing, and a null eco on the release 1.0 database left 411 such
# markers against the rails and nearby pins that no pass cleared. The rules
# are taken off for the route and put back after it, so new wires can pass
# the clock roots at single spacing.
set rules {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        dict set rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
}
if {[catch {detailed_route -output_drc $build/reports/5_2_eco_drc.rpt -verbose 1} message]} {
    puts "eco route: $message"
    exit 1
}
dict for {net rule} $rules {
    $net setNonDefaultRule $rule
}
puts "eco route: [drt::detailed_route_num_drvs] markers"

write_db $build/5_2_eco_round$round.odb
write_def $build/5_2_eco_round$round.def
exit 0
