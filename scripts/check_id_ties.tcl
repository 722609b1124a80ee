# ID tie cells on one database
# openroad -exit -no_init scripts/check_id_ties.tcl, with ODB set, and SRC (a folder
# holding rtl/ec_thp_pkg.sv, the repository by default) for the expected ID

proc fail {message} {
  puts "FAIL id ties: $message"
  exit 1
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database (set ODB)"
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
puts "id ties: read $::env(ODB)"

# the low byte that the RTL gives
set source [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(SRC)]} {
  set source $::env(SRC)
}
set package [file join $source rtl ec_thp_pkg.sv]
if {![file exists $package]} {
  fail "no package $package"
}
puts "id ties: expected ID from $package"
set file [open $package]
set text [read $file]
close $file
if {![regexp {ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+);} $text -> value]} {
  fail "no ID_VALUE in $package"
}
scan [string map {_ {}} $value] %x id_value
set low_byte [expr {$id_value & 0xff}]

# Each bit has a tie-high and a tie-low cell, held and side by side, and the
# bit's logic is on exactly one of them.
set pair_distance 3
set byte 0
for {set bit 0} {$bit < 8} {incr bit} {
  set loads [dict create]
  foreach {side master} {high TIEHIx1_ASAP7_75t_L low TIELOx1_ASAP7_75t_L} {
    set name [format {u_ahb_regs.g_id\[%d\].u_id_tie.u_%s} $bit $side]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "no cell $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
      fail "$name is [[$inst getMaster] getName], not $master"
    }
    if {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "$name is [$inst getPlacementStatus], not FIRM"
    }
    set box [$inst getBBox]
    dict set centres $side [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [$output getNet]
    set count 0
    if {$net ne "NULL"} {
      set count [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$count > 0} {
      if {![$net isDoNotTouch]} {
        fail "net [$net getName] of $name is not dont_touch"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          fail "net [$net getName] of $name drives a buffer, [[$iterm getInst] getName]"
        }
      }
    }
    dict set loads $side $count
  }
  lassign [dict get $centres high] high_x high_y
  lassign [dict get $centres low] low_x low_y
  set apart [expr {(abs($high_x - $low_x) + abs($high_y - $low_y)) / [$block getDbUnitsPerMicron]}]
  if {$apart > $pair_distance} {
    fail [format "the tie cells of bit %d are %.2f um apart, more than %.0f um" $bit $apart $pair_distance]
  }
  set high [dict get $loads high]
  set low [dict get $loads low]
  if {($high > 0) == ($low > 0)} {
    fail "bit $bit has $high loads on its tie-high cell and $low on its tie-low cell"
  }
  set read [expr {$high > 0 ? 1 : 0}]
  set wanted [expr {($low_byte >> $bit) & 1}]
  puts "id ties: bit $bit from the tie-[expr {$read ? "high" : "low"}] cell, [expr {max($high, $low)}] loads"
  if {$read != $wanted} {
    fail "bit $bit reads $read, the RTL gives $wanted"
  }
  set byte [expr {$byte | ($read << $bit)}]
}
puts [format "PASS id ties: low byte 0x%02X from 16 held tie cells" $byte]
