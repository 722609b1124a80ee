# Clock tree preparation

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, so it is built and timed with M5's values.
set_wire_rc -clock -layer M5

# root buffer
# The clock port's own driver would carry the wire from the southwest corner
# to the root of the tree, and that adds about 100 ps to every sink. A buffer
# right at the pin takes over the wire. It must not be a cell of the tree's
# buffer list, or the tree builder takes the net for one that is already
# built and leaves it alone (CTS-0105).
set block [ord::get_db_block]
set pin [[$block findBTerm clk] getBBox]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net [get_nets clk] \
  -buffer_name clk_root_buffer -net_name clk_root -location [list \
  [ord::dbu_to_microns [$pin xMin]] [ord::dbu_to_microns [[$block getCoreArea] yMin]]]

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well ahead of the registers. Their clock pins come off the net here and
# are hung on the register tree once it is built. The registers on each net
# are kept so that the pins can join the nearest of them.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set registers {}
    foreach sink [[$iterm getNet] getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend registers [$sink getInst]
      }
    }
    if {![llength $registers]} {
      utl::error FLW 221 "[get_full_name $pin] shares its clock net with no register"
    }
    lappend ::sram_clock_pins [list $iterm $registers]
    $iterm disconnect
  }
}
utl::info FLW 222 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# clock gates
# Each gate drives the root of its own subtree, so it is sized up and moved
# to the middle of its registers, and its output carries no long wire. The
# size is set here because ICG* is barred from use and the resizer never
# changes a gate.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [[[$inst findITerm GCLK] getNet] getITerms]
  set x 0
  set y 0
  set count 0
  foreach sink $sinks {
    if {[$sink isOutputSignal]} {
      continue
    }
    lassign [$sink getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  $inst swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  utl::info FLW 224 "[$inst getName] moved to the middle of its $count registers"
}
