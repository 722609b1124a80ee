# Deliberate bad input for check_floorplan.tcl: the floorplan's die is made 10 um taller, so it is no longer 4:3
# ODB=DATABASE openroad -exit -no_init tests/cases/floorplan_tall_die.tcl damages DATABASE in place

set path $::env(ODB)
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]

set die [$block getDieArea]
set extra [expr {10 * [$block getDbUnitsPerMicron]}]
$block setDieArea [odb::Rect tall_die [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $extra}]]
set die [$block getDieArea]
puts [format "floorplan case: die now %.3f x %.3f um" \
  [expr {[$die dx] / double([$block getDbUnitsPerMicron])}] [expr {[$die dy] / double([$block getDbUnitsPerMicron])}]]

# Write beside the database and rename, so that a build folder of hard
# links never has the shared file written through.
odb::write_db $db $path.case
file rename -force $path.case $path
puts "floorplan case: wrote $path"
