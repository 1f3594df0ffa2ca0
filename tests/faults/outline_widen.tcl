# Deliberate test damage: the floorplan's die widened by one 4.32 um step, for check_outline
set path build/oxt_ntt/2_floorplan.odb
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]
set die [$block getDieArea]
set step [expr {round(4.32 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]]
puts "outline_widen: die now [[$block getDieArea] dx] by [[$block getDieArea] dy] units"
odb::write_db $db $path.damaged
file rename -force $path.damaged $path
