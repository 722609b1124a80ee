# Deliberate bad input for check_clock.tcl: every cell that drives an SRAM clock pin becomes the weakest of its family
# ODB=DATABASE openroad -exit -no_init tests/cases/clock_weak_sram_gate.tcl damages DATABASE in place

set path $::env(ODB)
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]

set weakened 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {wclk rclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    set name [[$driver getMaster] getName]
    if {![regexp {^(ICG|BUF)x\w+?(_ASAP7_75t_\w+)$} $name -> family suffix]} {
      puts "clock case: [$driver getName] ($name) is no ICG or buffer"
      exit 1
    }
    set weak [$db findMaster ${family}x[expr {$family eq "ICG" ? 1 : 2}]$suffix]
    if {[$driver getMaster] ne $weak} {
      $driver swapMaster $weak
      incr weakened
    }
  }
}
if {!$weakened} {
  puts "clock case: no SRAM clock driver was weakened"
  exit 1
}
puts "clock case: $weakened SRAM clock drivers weakened"

# Write beside the database and rename, so that a build folder of hard
# links never has the shared file written through.
odb::write_db $db $path.case
file rename -force $path.case $path
puts "clock case: wrote $path"
