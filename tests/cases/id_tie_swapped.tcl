# Deliberate bad input for check_id_ties.tcl: the loads of ID bit 0 move from its tie-high cell to its tie-low cell
# ODB=DATABASE openroad -exit -no_init tests/cases/id_tie_swapped.tcl damages DATABASE in place

set path $::env(ODB)
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]

set high [$block findInst {u_ahb_regs.g_id\[0\].u_id_tie.u_high}]
set low [$block findInst {u_ahb_regs.g_id\[0\].u_id_tie.u_low}]
if {$high eq "NULL" || $low eq "NULL"} {
  puts "id tie case: no tie pair for bit 0"
  exit 1
}
set from [[$high findITerm H] getNet]
set to [[$low findITerm L] getNet]

# odb refuses to rewire a held net, so the holds are lifted for the edit
foreach net [list $from $to] {
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
if {$to eq "NULL"} {
  set to [odb::dbNet_create $block id_tie_case_net]
  [$low findITerm L] connect $to
}
set moved 0
foreach iterm [$from getITerms] {
  if {[$iterm getInst] ne $high} {
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
}
$to setDoNotTouch 1
puts "id tie case: $moved loads of bit 0 moved to the tie-low cell"

odb::write_db $db $path.case
file rename -force $path.case $path
puts "id tie case: wrote $path"
