# Deliberate bad input for check_id_ties.tcl: the tie-low cell of ID bit 7 moves 20 um west of its partner
# ODB=DATABASE openroad -exit -no_init tests/cases/id_tie_apart.tcl damages DATABASE in place

set path $::env(ODB)
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]

set low [$block findInst {u_ahb_regs.g_id\[7\].u_id_tie.u_low}]
if {$low eq "NULL"} {
  puts "id tie case: no tie-low cell for bit 7"
  exit 1
}
# odb refuses to move a FIRM cell, so it is PLACED for the move
lassign [$low getLocation] x y
$low setPlacementStatus PLACED
$low setLocation [expr {$x - 20 * [$block getDbUnitsPerMicron]}] $y
$low setPlacementStatus FIRM
puts "id tie case: the tie-low cell of bit 7 moved 20 um west"

odb::write_db $db $path.case
file rename -force $path.case $path
puts "id tie case: wrote $path"
