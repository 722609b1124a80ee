# Clock tree completion

# spare flops
# The tree builder stops on a dont_touch flop, so the spare flops are held
# only once the tree is built, before any repair can size or move them.
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*flop* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
utl::info FLW 242 "$spare_flops spare flops held"

# SRAM clock gates on the register tree
# Each gate's clock comes from the net that feeds the leaf buffer of the
# register nearest to it, so the gate stands in for a leaf buffer and the
# SRAM pins are clocked about when that leaf's registers are. Hung on a leaf
# directly, SRAM clock loads slowed the edge at the leaf's registers to
# 66-77 ps at TT, over the limit of 60. Fed one level higher, the long wire
# to the gates slowed that whole branch, and at the tree stage its latest
# register came 15 ps later than the latest sink of release 1.0.
foreach entry $::sram_clock_gates {
  lassign $entry gate registers
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  set nearest {}
  foreach register $registers {
    lassign [[$register findITerm CLK] getAvgXY] found register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $register]
    }
  }
  set leaf [[[lindex $nearest 1] findITerm CLK] getNet]
  set leaf_buffer [[$leaf getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  [$gate findITerm CLK] connect $feed
  utl::info FLW 223 [format "%s fed from %s beside the leaf of a register %.1f um away" \
    [$gate getName] [$feed getName] [expr {[lindex $nearest 0] / 1000.0}]]
}
global_connect

# Port budgets count from the propagated clock once the tree is built, so
# the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(EC_THP_SDC)
estimate_parasitics -placement

# Setup is repaired first, with the platform's list. Hold is repaired after it
# with the RVT hold cells (HB*xp67) freed. The resizer takes the buffer with
# the most delay per area, HB4xp67, at 34 ps (FF) for 1.4 times the area of a
# BUFx2 at 13 ps, so an endpoint needs fewer cells. They are barred again
# before any later repair, so that setup never buffers with them.
repair_timing_helper -setup
set hold_cells [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and slack after repair
report_clock_latency -include_internal_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
