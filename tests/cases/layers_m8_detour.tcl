# Deliberate bad input for check_layers.tcl: one signal net of the routed block gets a detour on M8
# ODB=build/.../6_final.odb openroad -exit -no_init tests/cases/layers_m8_detour.tcl (rewrites ODB)

set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
set tech [$db getTech]

# first routed signal net, taken from its first pin
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 0} {
    break
  }
}
set box [[lindex [$net getITerms] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]

# M7 stub, via up, M8 run
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA78]
$encoder addPoint $x [expr {$y + 4000}]
$encoder end
puts "detour on M8 added to [$net getName]"

# written beside the database and renamed, so a linked build is never written through
odb::write_db $db $::env(ODB).tmp
file rename -force $::env(ODB).tmp $::env(ODB)
