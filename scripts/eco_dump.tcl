# Netlist and cell centres of a routed block, for scripts/eco_patch.py
read_db $::env(ODB)
write_verilog $::env(OUT_NETLIST)

set places [open $::env(OUT_PLACES) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $places "[$inst getName]\t$x\t$y"
}
close $places
