# Clock tree completion

# SRAM clock pins on the register tree
# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# net that feeds the leaf buffer of its nearest register. Hung on that leaf
# directly, the SRAM pins and the wire to them slowed the clock edge at the
# leaf's registers to 66-77 ps at TT, over the limit of 60.
set block [ord::get_db_block]
set sram_pins [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry iterm registers
  dict lappend sram_pins [[$iterm getInst] getName] $entry
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set index 0
dict for {sram entries} $sram_pins {
  set macro [$block findInst $sram]

  # nearest register of the nets that the pins shared
  lassign [lindex $entries 0] iterm
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  foreach entry $entries {
    foreach register [lindex $entry 1] {
      lassign [[$register findITerm CLK] getAvgXY] found register_x register_y
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {![llength $nearest] || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $register]
      }
    }
  }
  set leaf [[[lindex $nearest 1] findITerm CLK] getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]

  # buffer just outside the pin edge, which faces the channel
  set box [$macro getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - 2 * [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + [$buffer_master getWidth]}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  utl::info FLW 223 [format "%s clock pins on %s, fed from %s beside the leaf of a register %.1f um away" \
    $sram [$buffer getName] [$feed getName] [expr {[lindex $nearest 0] / 1000.0}]]
  incr index
}
global_connect

# Port budgets count from the propagated clock once the tree is built, so
# the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(EC_THP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and slack after repair
report_clock_latency -include_internal_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
