# Clock tree preparation

# ID tie pairs
# Detailed placement has made each pair legal side by side, and no later
# stage moves them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*.u_id_tie.u_*} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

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

# SRAM clock gates
# Each SRAM clock pin has a clock gate of its own. The tree builder would put
# those gates on a macro tree and clock the SRAMs well ahead of the
# registers, so the gates' clock inputs come off the net here and are hung
# on the register tree once it is built. The registers on each net are kept
# so that a gate can join the nearest of them. The gate stands just outside
# the SRAM's pin edge, which faces the channel, and drives the pin alone.
# It is the kit's strongest gate, because the SRAM pins were the latest sinks
# of the tree, and an ICGx5 took 130 ps at SS, feed wire included, to the pin at the
# tree stage, against 74 ps for the BUFx12 of release 1.0.
set ::sram_clock_gates {}
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set gate [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [llength [[$iterm getNet] getITerms]] != 2} {
      utl::error FLW 221 "[get_full_name $pin] is not driven by a clock gate of its own"
    }
    set clock_input [$gate findITerm CLK]
    set registers {}
    foreach sink [[$clock_input getNet] getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]] && [[$sink getMTerm] getName] eq "CLK"} {
        lappend registers [$sink getInst]
      }
    }
    if {![llength $registers]} {
      utl::error FLW 225 "the clock gate of [get_full_name $pin] shares its clock net with no register"
    }

    lassign [$iterm getAvgXY] found x y
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
      set gate_x [expr {[$box xMin] - 2 * [$gate_master getWidth]}]
    } else {
      set gate_x [expr {[$box xMax] + [$gate_master getWidth]}]
    }
    $gate swapMaster $gate_master
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
    $clock_input disconnect
    lappend ::sram_clock_gates [list $gate $registers]
  }
}
utl::info FLW 222 "[llength $::sram_clock_gates] SRAM clock gates taken off the tree"
set sram_gate_names [lmap entry $::sram_clock_gates {[lindex $entry 0] getName}]

# clock gates
# Each gate drives the root of its own subtree, so it is sized up and moved
# to the middle of its registers, and its output carries no long wire. The
# size is set here because ICG* is barred from use and the resizer never
# changes a gate.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $sram_gate_names} {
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
