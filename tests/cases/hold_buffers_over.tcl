# Deliberate bad input for check_hold_buffers.tcl: other buffers take hold-buffer names until 2,600 carry one
# ODB=DATABASE openroad -exit -no_init tests/cases/hold_buffers_over.tcl damages DATABASE in place

set path $::env(ODB)
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]

set named 0
set others {}
foreach inst [$block getInsts] {
  if {[regexp {^(hold|eco_hold_buffer_)\d+$} [$inst getName]]} {
    incr named
  } elseif {[string match BUF* [[$inst getMaster] getName]]} {
    lappend others $inst
  }
}
puts "hold buffer case: $named hold buffers, [llength $others] other buffers"

set index 900000
foreach inst $others {
  if {$named >= 2600} {
    break
  }
  while {[$block findInst hold$index] ne "NULL"} {
    incr index
  }
  $inst rename hold$index
  incr named
}
if {$named < 2600} {
  puts "hold buffer case: only $named buffers could be named"
  exit 1
}
puts "hold buffer case: $named cells now carry hold-buffer names"

# Write beside the database and rename, so that a build folder of hard
# links never has the shared file written through.
odb::write_db $db $path.case
file rename -force $path.case $path
puts "hold buffer case: wrote $path"
