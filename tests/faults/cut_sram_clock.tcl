# Deliberate test damage: one SRAM's clock pin cut from its tree in the final database, for check_clock_tree
set path build/oxt_ntt/6_final.odb
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        puts "cut_sram_clock: [$inst getName]/clk from [[$pin getNet] getName]"
        $pin disconnect
        break
    }
}
odb::write_db $db $path.damaged
file rename -force $path.damaged $path
