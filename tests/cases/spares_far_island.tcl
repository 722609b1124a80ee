# Deliberate bad input for check_spares.tcl: the spare island nearest the middle of the core's north edge, in an SRAM channel, moves to the northwest corner
# ODB=DATABASE openroad -exit -no_init tests/cases/spares_far_island.tcl damages DATABASE in place

set path $::env(ODB)
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]
set core [$block getCoreArea]

# islands and their boxes
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_i(\d+)_} [$inst getName] -> island]} {
    dict lappend islands $island $inst
  }
}
if {![dict size $islands]} {
  puts "spares case: no spare islands in $path"
  exit 1
}
set chosen {}
dict for {island members} $islands {
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  foreach inst $members {
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  set distance [expr {hypot(([$core xMin] + [$core xMax]) / 2.0 - ($x_min + $x_max) / 2.0, [$core yMax] - $y_max)}]
  if {![llength $chosen] || $distance < [lindex $chosen 1]} {
    set chosen [list $island $distance $x_min $y_max]
  }
}
lassign $chosen island distance x_min y_max

# move
# The shift keeps the site grid and an even number of rows, so that every
# cell stays in a row of its own orientation.
set row_pair [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set dx [expr {[$core xMin] - $x_min}]
set dy [expr {(([$core yMax] - $y_max) / $row_pair) * $row_pair}]
foreach inst [dict get $islands $island] {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}
set dbu [$block getDbUnitsPerMicron]
puts [format "spares case: island %s moved by (%.3f, %.3f) um to the northwest corner" $island \
  [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]

# Write beside the database and rename, so that a build folder of hard
# links never has the shared file written through.
odb::write_db $db $path.case
file rename -force $path.case $path
puts "spares case: wrote $path"
