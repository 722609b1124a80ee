# Deliberate bad input for check_slvt.tcl: LVT and RVT cells become their SLVT twins until 35% of the counted cells are SLVT
# ODB=DATABASE openroad -exit -no_init tests/cases/slvt_swap.tcl damages DATABASE in place

set path $::env(ODB)
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]

# cells that check_slvt.tcl counts
set physical {CORE_SPACER CORE_WELLTAP}
set counted {}
set slvt 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in $physical} {
    continue
  }
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  } else {
    lappend counted $inst
  }
}
set total [expr {$slvt + [llength $counted]}]
set wanted [expr {int(ceil(0.35 * $total))}]
puts "slvt case: $slvt of $total cells are SLVT, $wanted wanted"

# swap
set twins [dict create]
foreach inst $counted {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  # odb refuses a new master for a held cell (the spares and the ID ties)
  if {[$inst isDoNotTouch] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  if {![dict exists $twins $name]} {
    dict set twins $name [$db findMaster ${stem}SL]
  }
  set twin [dict get $twins $name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
if {$slvt < $wanted} {
  puts "slvt case: only $slvt cells could be made SLVT"
  exit 1
}
puts "slvt case: $slvt of $total cells are now SLVT"

# Write beside the database and rename, so that a build folder of hard
# links never has the shared file written through.
odb::write_db $db $path.case
file rename -force $path.case $path
puts "slvt case: wrote $path"
