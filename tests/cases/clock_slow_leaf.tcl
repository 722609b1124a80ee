# Deliberate bad input for check_clock.tcl: the busiest clk leaf buffer becomes a hold buffer, so its registers are late
# ODB=DATABASE openroad -exit -no_init tests/cases/clock_slow_leaf.tcl damages DATABASE in place

set path $::env(ODB)
set db [odb::dbDatabase_create]
odb::read_db $db $path
set block [[$db getChip] getBlock]

# The hold buffer has the leaf buffer's pins (A and Y), so the nets and the
# SPEF of the layout stay valid.
set slow_master [$db findMaster HB4xp67_ASAP7_75t_R]
if {$slow_master eq "NULL"} {
  puts "clock case: no HB4xp67_ASAP7_75t_R in the database"
  exit 1
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Follow buffers and clock gates up from a net to the port that feeds it.
proc root_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return ""
    }
    set input ""
    foreach pin {A CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# leaf buffers of clk, by register count
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$registers > 0 && [root_port [[$inst findITerm A] getNet]] eq "clk"} {
    lappend leaves [list $registers [$inst getName] $inst]
  }
}
if {![llength $leaves]} {
  puts "clock case: no leaf buffer of clk found"
  exit 1
}
lassign [lindex [lsort -integer -decreasing -index 0 [lsort -index 1 $leaves]] 0] registers name leaf

set old_master [[$leaf getMaster] getName]
if {![$leaf swapMaster $slow_master]} {
  puts "clock case: $name could not take HB4xp67_ASAP7_75t_R"
  exit 1
}
puts "clock case: $name ($old_master, $registers registers) is now HB4xp67_ASAP7_75t_R"

# Write beside the database and rename, so that a build folder of hard
# links never has the shared file written through.
odb::write_db $db $path.case
file rename -force $path.case $path
puts "clock case: wrote $path"
