# Spare cells

set spare_start [clock milliseconds]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# island contents
# Every island holds the same gates. The mix follows the functional ECO of
# release 1.2, which was mostly AND, AND-OR and OR-AND gates and inverters,
# and the count is what the release's cell area leaves room for. The two
# buffers are the drives that the resizer put most on long nets.
set island_gates {
  inv    INVx2_ASAP7_75t_L   2
  nand2  NAND2x1_ASAP7_75t_L 1
  nor2   NOR2x1_ASAP7_75t_L  1
  and2   AND2x2_ASAP7_75t_L  3
  ao21   AO21x1_ASAP7_75t_L  4
  ao22   AO22x1_ASAP7_75t_L  1
  oa21   OA21x2_ASAP7_75t_L  1
  aoi22  AOI22x1_ASAP7_75t_L 1
  xor2   XOR2x2_ASAP7_75t_L  1
  bufx2  BUFx2_ASAP7_75t_L   1
  bufx4f BUFx4f_ASAP7_75t_L  1
}
set flop_master SDFHx1_ASAP7_75t_L
set tie_master TIELOx1_ASAP7_75t_L
set clk_flops 1
set hclk_flops 2
set hclk_islands 4
# Four rows keep an island narrower than the room between two strap
# keep-outs (4.6 um).
set ::spare_island_rows 4

set masters [list $flop_master $tie_master]
foreach {function master count} $island_gates {
  lappend masters $master
}
foreach master $masters {
  if {[$db findMaster $master] eq "NULL"} {
    utl::error FLW 251 "no master $master for the spare cells"
  }
}

# rows
set ::spare_rows [dict create]
set row_orient [dict create]
set first_row [lindex [$block getRows] 0]
set ::spare_site_width [[$first_row getSite] getWidth]
set ::spare_row_height [[$first_row getSite] getHeight]
set ::spare_site_origin [lindex [$first_row getOrigin] 0]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box xMin] - $::spare_site_origin) % $::spare_site_width} {
    utl::error FLW 252 "row [$row getName] is off the site grid of [$first_row getName]"
  }
  dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

# keep-outs
# Rectangles {x_min y_min x_max y_max} that no island may touch, and fixed
# cells by the rows they stand in.
set ::spare_keepouts {}
set ::spare_fixed [dict create]

# SRAMs
# The margin leaves their pin edges to the hold buffers of the SRAM inputs.
set macro_margin [expr {round(3.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [expr {[$box xMin] - $macro_margin}] [expr {[$box yMin] - $macro_margin}] \
      [expr {[$box xMax] + $macro_margin}] [expr {[$box yMax] + $macro_margin}]]
  }
}

# channels between SRAM copies
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# taps and other fixed cells
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::spare_row_height} {
    dict lappend ::spare_fixed $y [list [$box xMin] [$box xMax]]
  }
}

# port buffer strips
# Each edge's strip runs along the stretch of that edge's pins and reaches
# 3 um past the deepest port buffer, which legalisation may still move. A
# port buffer is the only cell on its port's net, as in place_checks.tcl.
# The clock ports' buffers belong to the tree and make no strip.
set strip_margin [expr {round(3.0 * $dbu)}]
set die [$block getDieArea]
set strips [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr {$edge in {west east} ? $y : $x}]
  set depth 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$bterm getName] in {clk hclk} || [llength [$net getITerms]] != 1
        || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      west {set depth [expr {max($depth, [$box xMax] - [$core xMin])}]}
      east {set depth [expr {max($depth, [$core xMax] - [$box xMin])}]}
      south {set depth [expr {max($depth, [$box yMax] - [$core yMin])}]}
      north {set depth [expr {max($depth, [$core yMax] - [$box yMin])}]}
    }
  }
  if {[dict exists $strips $edge]} {
    lassign [dict get $strips $edge] low high deepest
    dict set strips $edge [list [expr {min($low, $along)}] [expr {max($high, $along)}] [expr {max($deepest, $depth)}]]
  } else {
    dict set strips $edge [list $along $along $depth]
  }
}
dict for {edge strip} $strips {
  lassign $strip low high depth
  set low [expr {$low - $strip_margin}]
  set high [expr {$high + $strip_margin}]
  set depth [expr {$depth + $strip_margin}]
  switch $edge {
    west {lappend ::spare_keepouts [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]}
    east {lappend ::spare_keepouts [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high]}
    south {lappend ::spare_keepouts [list $low [$core yMin] $high [expr {[$core yMin] + $depth}]]}
    north {lappend ::spare_keepouts [list $low [expr {[$core yMax] - $depth}] $high [$core yMax]]}
  }
}

# power straps
# The M2 rails meet the M5 straps through stacked vias. A spare pin under a
# stack can be left without an access point for the ECO's router
# (DRT-1231), so islands keep 0.25 um clear of every M5 strap.
set strap_margin [expr {round(0.25 * $dbu)}]
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
        continue
      }
      lappend ::spare_keepouts [list [expr {[$wire xMin] - $strap_margin}] [$wire yMin] \
        [expr {[$wire xMax] + $strap_margin}] [$wire yMax]]
      incr straps
    }
  }
}
if {!$straps} {
  utl::error FLW 253 "no M5 power straps found"
}

# Stretches {low high} of the first list that lie in a stretch of the second
proc spare_overlap {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$low < $high} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

proc spare_cut {stretches low high} {
  set result {}
  foreach stretch $stretches {
    lassign $stretch a b
    if {$high <= $a || $low >= $b} {
      lappend result $stretch
      continue
    }
    if {$low > $a} {
      lappend result [list $a $low]
    }
    if {$high < $b} {
      lappend result [list $high $b]
    }
  }
  return $result
}

# Lower-left corner {x y} of the free spot for an island of the given width
# whose centre is nearest to x y, at most search away; empty if none is.
proc spare_find_spot {x y width search} {
  set height [expr {$::spare_island_rows * $::spare_row_height}]
  set site $::spare_site_width
  set best {}
  set best_distance $search
  foreach bottom [lsort -integer [dict keys $::spare_rows]] {
    set centre_y [expr {$bottom + $height / 2.0}]
    if {abs($centre_y - $y) > $search} {
      continue
    }
    set top [expr {$bottom + $height}]
    set free [dict get $::spare_rows $bottom]
    for {set row_y $bottom} {$row_y < $top} {incr row_y $::spare_row_height} {
      if {![dict exists $::spare_rows $row_y]} {
        set free {}
        break
      }
      set free [spare_overlap $free [dict get $::spare_rows $row_y]]
      if {[dict exists $::spare_fixed $row_y]} {
        foreach stretch [dict get $::spare_fixed $row_y] {
          set free [spare_cut $free {*}$stretch]
        }
      }
    }
    foreach box $::spare_keepouts {
      lassign $box x_min y_min x_max y_max
      if {$y_min < $top && $y_max > $bottom} {
        set free [spare_cut $free $x_min $x_max]
      }
    }
    foreach stretch $free {
      lassign $stretch low high
      set first [expr {$::spare_site_origin + (($low - $::spare_site_origin + $site - 1) / $site) * $site}]
      set last [expr {$::spare_site_origin + (($high - $width - $::spare_site_origin) / $site) * $site}]
      if {$first > $last} {
        continue
      }
      set left [expr {$::spare_site_origin + round(($x - $width / 2.0 - $::spare_site_origin) / $site) * $site}]
      set left [expr {min(max($left, $first), $last)}]
      set distance [expr {hypot($left + $width / 2.0 - $x, $centre_y - $y)}]
      if {$distance <= $best_distance} {
        set best [list $left $bottom]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Cells of an island in rows, widest first, each into the row that is
# shortest so far: {width {{name master row offset} ...}}
proc spare_pack {cells} {
  set db [ord::get_db]
  set widths {}
  foreach cell $cells {
    lassign $cell name master
    lappend widths [list $name $master [[$db findMaster $master] getWidth]]
  }
  set fill [lrepeat $::spare_island_rows 0]
  set placed {}
  foreach cell [lsort -integer -decreasing -index 2 $widths] {
    lassign $cell name master width
    set row 0
    for {set index 1} {$index < $::spare_island_rows} {incr index} {
      if {[lindex $fill $index] < [lindex $fill $row]} {
        set row $index
      }
    }
    lappend placed [list $name $master $row [lindex $fill $row]]
    lset fill $row [expr {[lindex $fill $row] + $width}]
  }
  return [list [tcl::mathfunc::max {*}$fill] $placed]
}

# island cell lists
set gate_cells {}
foreach {function master count} $island_gates {
  for {set index 0} {$index < $count} {incr index} {
    lappend gate_cells [list ${function}_$index $master]
  }
}
set tie_cell [list tie $tie_master]
set clk_cells {}
for {set index 0} {$index < $clk_flops} {incr index} {
  lappend clk_cells [list flop_$index $flop_master]
}
set hclk_cells {}
for {set index 0} {$index < $hclk_flops} {incr index} {
  lappend hclk_cells [list hclk_flop_$index $flop_master]
}
set plain_layout [spare_pack [concat $gate_cells $clk_cells [list $tie_cell]]]
set hclk_layout [spare_pack [concat $gate_cells $clk_cells $hclk_cells [list $tie_cell]]]

# functional flops by clock
# clock_port comes from scan_stitch.tcl, which runs first in the same hook.
set functional_flops [dict create clk {} hclk {}]
set register_x 0.0
set register_y 0.0
set register_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port $inst]
  if {$clock ni {clk hclk}} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend functional_flops $clock [list $inst $x $y]
  if {$clock eq "hclk" && [regexp {^u_(ahb_regs|cfg_cdc)\.} [$inst getName]]} {
    set register_x [expr {$register_x + $x}]
    set register_y [expr {$register_y + $y}]
    incr register_count
  }
}
if {![llength [dict get $functional_flops clk]] || !$register_count} {
  utl::error FLW 254 "no clk flops, or no hclk flops in u_ahb_regs and u_cfg_cdc"
}
set register_x [expr {$register_x / $register_count}]
set register_y [expr {$register_y / $register_count}]

# grid
# The fewest columns and rows whose half-diagonal stays 3 um inside the
# 20 um reach. The 3 um pay for moving an island off a strap or a tap.
set reach [expr {20.0 * $dbu}]
set snap_margin [expr {3.0 * $dbu}]
set core_width [expr {double([$core dx])}]
set core_height [expr {double([$core dy])}]
set grid {}
for {set columns 1} {$columns <= 20} {incr columns} {
  for {set rows 1} {$rows <= 20} {incr rows} {
    set half_diagonal [expr {hypot($core_width / $columns, $core_height / $rows) / 2}]
    if {$half_diagonal <= $reach - $snap_margin && (![llength $grid] || $columns * $rows < [lindex $grid 0] * [lindex $grid 1])} {
      set grid [list $columns $rows]
    }
  }
}
lassign $grid columns rows
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
set targets {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend targets [list [expr {[$core xMin] + ($column + 0.5) * $pitch_x}] [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]]
  }
}

# islands on the grid
# The points nearest the register file take the hclk flops. A point that
# has no free spot within 3 um lies in a keep-out and gets no island.
set ranked {}
foreach target $targets {
  lassign $target x y
  lappend ranked [list $x $y [expr {hypot($x - $register_x, $y - $register_y)}]]
}
set islands {}
set dropped 0
foreach target [lsort -real -index 2 $ranked] {
  lassign $target x y
  set hclk [expr {[llength [lsearch -all -exact -index 3 $islands 1]] < $hclk_islands}]
  set layout $plain_layout
  if {$hclk} {
    set layout $hclk_layout
  }
  set width [lindex $layout 0]
  set spot [spare_find_spot $x $y $width $snap_margin]
  if {![llength $spot]} {
    incr dropped
    continue
  }
  lassign $spot left bottom
  set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + $::spare_island_rows * $::spare_row_height}]]
  lappend islands [list $x $y $box $hclk $layout]
  lappend ::spare_keepouts $box
}

# logic cells
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(BUF|HB|TIE)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The logic cell farthest from every island: {name x y distance}. Each
# island is filed under every square of the reach that its box touches, so
# a cell finds every island within the reach in its own square and the
# eight around it, and looks at all islands only when none is that near.
proc spare_farthest {logic islands reach} {
  set squares [dict create]
  set boxes {}
  foreach island $islands {
    set box [lindex $island 2]
    lassign $box x_min y_min x_max y_max
    lappend boxes $box
    for {set i [expr {int(floor($x_min / $reach))}]} {$i <= int(floor($x_max / $reach))} {incr i} {
      for {set j [expr {int(floor($y_min / $reach))}]} {$j <= int(floor($y_max / $reach))} {incr j} {
        dict lappend squares $i,$j $box
      }
    }
  }
  set worst {"" 0 0 -1}
  foreach cell $logic {
    lassign $cell name x y
    set i [expr {int(floor($x / $reach))}]
    set j [expr {int(floor($y / $reach))}]
    set near {}
    foreach key [list [expr {$i - 1}],[expr {$j - 1}] $i,[expr {$j - 1}] [expr {$i + 1}],[expr {$j - 1}] \
      [expr {$i - 1}],$j $i,$j [expr {$i + 1}],$j \
      [expr {$i - 1}],[expr {$j + 1}] $i,[expr {$j + 1}] [expr {$i + 1}],[expr {$j + 1}]] {
      if {[dict exists $squares $key]} {
        lappend near {*}[dict get $squares $key]
      }
    }
    set nearest inf
    foreach box $near {
      lassign $box x_min y_min x_max y_max
      set distance [expr {hypot(max($x_min - $x, 0, $x - $x_max), max($y_min - $y, 0, $y - $y_max))}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        set nearest [expr {min($nearest, hypot(max($x_min - $x, 0, $x - $x_max), max($y_min - $y, 0, $y - $y_max)))}]
      }
    }
    if {$nearest > [lindex $worst 3]} {
      set worst [list $name $x $y $nearest]
    }
  }
  return $worst
}

# islands added for cover
# Legalisation may still move a cell by a micron or two, so the cells as
# globally placed must lie within 18 um of an island.
set cover [expr {$reach - 2.0 * $dbu}]
set added 0
while 1 {
  lassign [spare_farthest $logic $islands $reach] farthest_name farthest_x farthest_y farthest_distance
  if {$farthest_distance <= $cover} {
    break
  }
  set width [lindex $plain_layout 0]
  set spot [spare_find_spot $farthest_x $farthest_y $width $reach]
  if {![llength $spot] || $added >= 10} {
    utl::error FLW 255 [format "%s lies %.1f um from the nearest island, and no island can be added near it" \
      $farthest_name [expr {$farthest_distance / $dbu}]]
  }
  lassign $spot left bottom
  set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + $::spare_island_rows * $::spare_row_height}]]
  lappend islands [list $farthest_x $farthest_y $box 0 $plain_layout]
  lappend ::spare_keepouts $box
  incr added
}

# numbering, row by row from the southwest
set islands [lsort -real -index 0 $islands]
set islands [lsort -real -index 1 $islands]

# cells
set clk_net [[$block findBTerm clk] getNet]
set hclk_net [[$block findBTerm hclk] getNet]
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "island\tcell\tmaster\tx\ty"
set area [dict create gates 0.0 flops 0.0 ties 0.0]
set counts [dict create gates 0 flops 0 ties 0]
set held {}
set tie_nets {}
set index 0
foreach island $islands {
  lassign $island target_x target_y box hclk layout
  lassign $box left bottom
  set prefix [format "spare_i%02d" $index]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  foreach placement [lindex $layout 1] {
    lassign $placement name master row offset
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
    set x [expr {$left + $offset}]
    set y [expr {$bottom + $row * $::spare_row_height}]
    $inst setOrient [dict get $row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cell_area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    puts $report [format "%d\t%s\t%s\t%.3f\t%.3f" $index [$inst getName] $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

    if {$name eq "tie"} {
      [$inst findITerm L] connect $tie_net
      lappend held $inst
      dict set area ties [expr {[dict get $area ties] + $cell_area}]
      dict incr counts ties
    } elseif {[string match *flop* $name]} {
      # Spare flops stand outside the chains, with D, SE and SI tied, so
      # that no timing path ends on one and no repair needs to touch it.
      # They are held only once the tree is built, since the tree builder
      # stops on a held flop (ODB-0370).
      set clock [expr {[string match hclk_* $name] ? "hclk" : "clk"}]
      [$inst findITerm CLK] connect [expr {$clock eq "hclk" ? $hclk_net : $clk_net}]
      foreach pin {D SE SI} {
        [$inst findITerm $pin] connect $tie_net
      }
      dict set area flops [expr {[dict get $area flops] + $cell_area}]
      dict incr counts flops
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend held $inst
      dict set area gates [expr {[dict get $area gates] + $cell_area}]
      dict incr counts gates
    }
  }
  lappend tie_nets $tie_net
  incr index
}
close $report

# The supply pins are joined before the cells are held, since
# global_connect skips a dont_touch cell.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

utl::info FLW 256 [format "spare grid %d x %d at %.2f x %.2f um: %d islands, %d points in keep-outs, %d islands added for cover" \
  $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $islands] $dropped $added]
utl::info FLW 257 [format "spares: %d gates (%.2f um2), %d flops (%.2f um2), %d ties (%.2f um2)" \
  [dict get $counts gates] [dict get $area gates] [dict get $counts flops] [dict get $area flops] \
  [dict get $counts ties] [dict get $area ties]]
utl::info FLW 258 [format "farthest logic cell %s, %.2f um from an island; spares took %.1f s" \
  $farthest_name [expr {$farthest_distance / $dbu}] [expr {([clock milliseconds] - $spare_start) / 1000.0}]]
