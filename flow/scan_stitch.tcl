# Scan chain stitching

# Chains are stitched by placement: chain 7 holds every hclk flop and the
# other seven share the clk flops, each in a strip of the core in x. A chain
# climbs the west half of its strip and comes back down the east half, so
# both of its ends are near the south edge where the scan pins are.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count [llength [get_ports scan_in*]]
set hclk_chain [expr {$chain_count - 1}]
set band_height 2.16

# the port that clocks a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 211 "no clock port found for [$inst getName]"
}

# {inst x y} in bands of the given height, each band along x in the other
# direction from the one before
proc snake {flops direction height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / $height))}]
    if {$direction eq "down"} {
      set band [expr {-$band}]
    }
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed {lindex $entry 2}]
}

# a strip sorted by x: up its west half, down its east half
proc climb {strip height} {
  set half [expr {[llength $strip] / 2}]
  return [concat \
    [snake [lrange $strip 0 [expr {$half - 1}]] up $height] \
    [snake [lrange $strip $half end] down $height]]
}

proc add_buffer {name input_net output_net location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# flops by clock
set dbu [$block getDbUnitsPerMicron]
set flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set clock [clock_port $inst]
  if {$clock ni {clk hclk}} {
    utl::error FLW 212 "[$inst getName] is clocked by $clock"
  }
  dict lappend flops $clock [list $inst $x $y]
}

# chain order
set chains {}
set clk_flops [lsort -real -index 1 [dict get $flops clk]]
set share [expr {double([llength $clk_flops]) / $hclk_chain}]
for {set chain 0} {$chain < $hclk_chain} {incr chain} {
  set strip [lrange $clk_flops [expr {round($chain * $share)}] [expr {round(($chain + 1) * $share) - 1}]]
  lappend chains [climb $strip $band_height]
}
lappend chains [climb [lsort -real -index 1 [dict get $flops hclk]] $band_height]

# A chain that ended on a synchroniser's first stage would give that stage
# a second load (the scan_out port), so the last other flop moves to the end.
set chains [lmap chain $chains {
  set index [expr {[llength $chain] - 1}]
  while {$index > 0 && [string match *.meta* [[lindex $chain $index] getName]]} {
    incr index -1
  }
  concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}]

# stitching
# The scan ports get buffers of their own at the pins. scan_out is tied low
# in the RTL, and the tie cell goes.
set core [$block getCoreArea]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tflop"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 213 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }

  set from [odb::dbNet_create $block "scan_chain${chain}_in"]
  set pin [$scan_in getBBox]
  add_buffer "scan_in${chain}_buffer" [$scan_in getNet] $from \
    [list [$pin xMin] [expr {max([$pin yMin], [$core yMin])}]]

  set position 0
  foreach flop [lindex $chains $chain] {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $from
    set from [[$flop findITerm QN] getNet]
    puts $report "$chain\t$position\t[$flop getName]"
    incr position
  }

  set pin [$scan_out getBBox]
  add_buffer "scan_out${chain}_buffer" $from $out_net \
    [list [$pin xMin] [expr {max([$pin yMin], [$core yMin])}]]
  utl::info FLW 214 "scan chain $chain: $position flops"
}
close $report
