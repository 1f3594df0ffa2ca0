# Deliberate test damage: the scan input of one flop cut in the placed database, for check_scan
set path build/oxt_ntt/3_place.odb
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        puts "scan_break: [$inst getName]/SI from [[$pin getNet] getName]"
        $pin disconnect
        break
    }
}
odb::write_db $db $path.damaged
file rename -force $path.damaged $path
