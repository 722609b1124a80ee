# Clock tree completion

# SRAM clock pins on the register tree
# Each pin joins the leaf net of the nearest register that shared its net.
foreach entry $::sram_clock_pins {
  lassign $entry iterm registers
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  foreach register $registers {
    lassign [[$register findITerm CLK] getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $register]
    }
  }
  set leaf [[[lindex $nearest 1] findITerm CLK] getNet]
  $iterm connect $leaf

  # The SRAM pins and their wire took such a leaf over the clock slew limit
  # (77 ps at TT for 60), so its buffer is sized up.
  [[$leaf getFirstOutput] getInst] swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
  utl::info FLW 223 [format "%s/%s on %s, %.1f um from its register" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName] \
    [expr {[lindex $nearest 0] / 1000.0}]]
}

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
