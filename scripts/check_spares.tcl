# Spare cells of a layout
# ODB=DATABASE [PLACED_ODB=DATABASE] [STAGE=placed] openroad -exit -no_init -no_splash scripts/check_spares.tcl
# PLACED_ODB is the same layout at placement: no spare may have moved or changed master since.
# STAGE=placed judges a layout before detailed routing, whose tie nets have no wires yet.
# USED_SPARES names the list of spares that a metal-only ECO has taken into use, one
# cell<TAB>use row each. A listed spare must be off every tie net and drive a load.

set reach 20.0
set gate_share 0.01
set clk_flops_min 32
set hclk_flops_min 8
set area_max 100.0
set macro_margin 3.0
set strap_margin 0.25
set strip_margin 3.0

set ::failures {}
proc fail {message} {
  lappend ::failures $message
  puts "spares: fails: $message"
}

proc read_block {path} {
  if {![file exists $path]} {
    error "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$path holds no block"
  }
  return [[$db getChip] getBlock]
}

# INV, NAND2, AOI22, BUF, SDFH, TIELO ...
proc family {master} {
  if {![regexp {^([A-Z0-9]+?)x} [$master getName] -> name]} {
    return [$master getName]
  }
  return $name
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc box_distance {x y box} {
  lassign $box x_min y_min x_max y_max
  return [expr {hypot(max($x_min - $x, 0, $x - $x_max), max($y_min - $y, 0, $y - $y_max))}]
}

proc overlaps {first second} {
  lassign $first a_x_min a_y_min a_x_max a_y_max
  lassign $second b_x_min b_y_min b_x_max b_y_max
  return [expr {$a_x_min < $b_x_max && $b_x_min < $a_x_max && $a_y_min < $b_y_max && $b_y_min < $a_y_max}]
}

# used-spares list: cell name to its use
proc read_used {path} {
  if {![file exists $path]} {
    error "no used-spares list $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set used [dict create]
  set header 0
  set number 0
  foreach line $lines {
    incr number
    set line [string trimright $line \r]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {!$header} {
      if {$fields ne {cell use}} {
        error "$path line $number is not the header cell<TAB>use"
      }
      set header 1
      continue
    }
    lassign $fields name use
    if {[llength $fields] != 2 || ![regexp {^\S+$} $name] || [string trim $use] eq ""} {
      error "$path line $number is not cell<TAB>use: $line"
    }
    if {[dict exists $used $name]} {
      error "$path lists $name twice"
    }
    dict set used $name $use
  }
  if {!$header} {
    error "$path has no header line cell<TAB>use"
  }
  return $used
}

proc is_tie {inst} {
  return [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# {port gated}: the port that a clock pin traces back to through buffers,
# inverters and clock gates, and whether it passed a clock gate
proc clock_source {iterm} {
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set input [$gate findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input [lindex [lmap pin [$gate getITerms] {if {[$pin isInputSignal]} {set pin} else continue}] 0]
    } else {
      break
    }
    set net [$input getNet]
  }
  return [list "" $gated]
}

proc check {} {
  global reach gate_share clk_flops_min hclk_flops_min area_max macro_margin strap_margin strip_margin
  set stage final
  if {[info exists ::env(STAGE)]} {
    set stage $::env(STAGE)
  }
  if {$stage ni {placed final}} {
    error "STAGE is $stage, not placed or final"
  }
  if {![info exists ::env(ODB)]} {
    error "no database (set ODB)"
  }
  set block [read_block $::env(ODB)]
  set ::dbu [$block getDbUnitsPerMicron]
  puts "spares: read $::env(ODB) at stage $stage"

  # A used spare must not have moved, so the list is judged only against
  # the placed layout.
  set used [dict create]
  set listed [info exists ::env(USED_SPARES)]
  if {$listed} {
    if {![info exists ::env(PLACED_ODB)]} {
      error "USED_SPARES needs PLACED_ODB, the layout at placement"
    }
    set used [read_used $::env(USED_SPARES)]
    puts "spares: read [dict size $used] used spares from $::env(USED_SPARES)"
    dict for {name use} $used {
      if {![string match spare_* $name]} {
        fail "$name of the used-spares list is not a spare cell"
      } elseif {[$block findInst $name] eq "NULL"} {
        fail "$name of the used-spares list is not in the layout"
      }
    }
  }

  # spares and logic cells
  # A logic cell is a standard cell other than a buffer, a hold buffer, a
  # tie cell, a physical-only cell or a spare. Sign-off's logic_cells also
  # leaves out buffers and ties, but counts the synthesised netlist.
  set spares {}
  set logic {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[string match spare_* $name]} {
      lappend spares $inst
    } elseif {[$master getType] eq "CORE" && ![regexp {^(BUF|HB|TIE)} [$master getName]]} {
      set box [$inst getBBox]
      lappend logic [list $name [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    }
  }
  if {![llength $logic]} {
    error "no logic cells in the block"
  }

  # long-net buffers of the resizer, for the spare buffers' drive
  set drives [dict create]
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || ![regexp {^(place|wire|rebuffer|split|load_slew)\d+$} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend points $x $y
    }
    lassign $points x1 y1 x2 y2
    if {[microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]] >= 40.0} {
      dict incr drives [lindex [split [[$inst getMaster] getName] _] 0]
    }
  }
  set drives [lsort -stride 2 -index 1 -integer -decreasing $drives]
  puts "spares: resizer buffers on one-load nets of 40 um or more: [expr {[llength $drives] ? $drives : {none}}]"

  if {![llength $spares]} {
    fail "no spare cells (names spare_*)"
    return
  }

  # classes
  set islands [dict create]
  set kinds [dict create]
  set functions [dict create]
  set counts [dict create gate 0 flop 0 tie 0]
  set areas [dict create gate 0.0 flop 0.0 tie 0.0]
  foreach inst $spares {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![regexp {^spare_i(\d+)_} $name -> island]} {
      fail "$name carries no island index"
      continue
    }
    dict lappend islands [scan $island %d] $inst
    set function [family $master]
    switch -regexp $function {
      {^SDFH} {set kind flop}
      {^TIE(LO|HI)$} {set kind tie}
      default {set kind gate}
    }
    if {[string match spare_*flop* $name] != ($kind eq "flop") || [string match spare_*tie* $name] != ($kind eq "tie")} {
      fail "$name is named against its master [$master getName]"
    }
    if {[regexp {x1p|xp} [$master getName]]} {
      fail "$name uses [$master getName], which the flow bars"
    }
    dict set kinds $name $kind
    dict incr counts $kind
    dict incr functions $function
    dict set areas $kind [expr {[dict get $areas $kind] + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  foreach function [lsort [dict keys $functions]] {
    puts [format "spares: %-6s %4d" $function [dict get $functions $function]]
  }

  # count and functions
  set gates [dict get $counts gate]
  set needed [expr {int(ceil($gate_share * [llength $logic]))}]
  puts [format "spares: %d gates for %d logic cells (%.2f%%, %d needed)" $gates [llength $logic] \
    [expr {100.0 * $gates / [llength $logic]}] $needed]
  if {$gates < $needed} {
    fail "$gates spare gates, under 1% of [llength $logic] logic cells ($needed)"
  }
  foreach {label pattern} {
    inverter {^INV$} NAND2 {^NAND2$} NOR2 {^NOR2$} "AOI or OAI" {^(AOI|OAI)} "MUX or XOR" {^(MUX|XOR|XNOR)} buffer {^BUF$}
  } {
    if {![llength [lsearch -all -regexp [dict keys $functions] $pattern]]} {
      fail "no spare $label"
    }
  }

  # area
  set area [expr {[dict get $areas gate] + [dict get $areas flop] + [dict get $areas tie]}]
  puts [format "spares: area %.2f um2: gates %.2f, flops %.2f, ties %.2f" $area \
    [dict get $areas gate] [dict get $areas flop] [dict get $areas tie]]
  if {$area > $area_max} {
    fail [format "spare area %.2f um2, over %.0f um2" $area $area_max]
  }

  # islands
  # An island's shape is the union of its cells' boxes, kept as runs of
  # abutting cells in each row.
  set shapes [dict create]
  set sizes {}
  dict for {island members} $islands {
    set by_row [dict create]
    foreach inst $members {
      lassign [box_microns [$inst getBBox]] x_min y_min x_max y_max
      dict lappend by_row $y_min [list $x_min $x_max $y_max]
    }
    set runs {}
    dict for {y_min cells} $by_row {
      set run {}
      foreach cell [lsort -real -index 0 $cells] {
        lassign $cell x_min x_max y_max
        if {[llength $run] && $x_min <= [lindex $run 2] + 1e-6} {
          lset run 2 [expr {max([lindex $run 2], $x_max)}]
        } else {
          if {[llength $run]} {
            lappend runs $run
          }
          set run [list $x_min $y_min $x_max $y_max]
        }
      }
      lappend runs $run
    }
    set bounds [list [tcl::mathfunc::min {*}[lmap run $runs {lindex $run 0}]] [tcl::mathfunc::min {*}[lmap run $runs {lindex $run 1}]] \
      [tcl::mathfunc::max {*}[lmap run $runs {lindex $run 2}]] [tcl::mathfunc::max {*}[lmap run $runs {lindex $run 3}]]]
    dict set shapes $island [list $bounds $runs]
    lappend sizes [llength $members]
  }
  puts [format "spares: %d islands of %d to %d cells" [dict size $islands] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes]]

  # distance
  # From the centre of a logic cell's box to the nearest point of any spare
  # cell's box. Islands are filed under every square of the reach that they
  # touch, so a cell finds every island within the reach in its own square
  # and the eight around it.
  set squares [dict create]
  dict for {island shape} $shapes {
    lassign [lindex $shape 0] x_min y_min x_max y_max
    for {set i [expr {int(floor($x_min / $reach))}]} {$i <= int(floor($x_max / $reach))} {incr i} {
      for {set j [expr {int(floor($y_min / $reach))}]} {$j <= int(floor($y_max / $reach))} {incr j} {
        dict lappend squares $i,$j $island
      }
    }
  }
  set worst {"" 0 0 -1}
  set beyond 0
  foreach cell $logic {
    lassign $cell name x y
    set i [expr {int(floor($x / $reach))}]
    set j [expr {int(floor($y / $reach))}]
    set candidates {}
    foreach di {-1 0 1} {
      foreach dj {-1 0 1} {
        set key [expr {$i + $di}],[expr {$j + $dj}]
        if {[dict exists $squares $key]} {
          lappend candidates {*}[dict get $squares $key]
        }
      }
    }
    if {![llength $candidates]} {
      set candidates [dict keys $shapes]
    }
    set nearest inf
    foreach pass {near all} {
      set ranked {}
      foreach island [lsort -unique -integer $candidates] {
        lappend ranked [list $island [box_distance $x $y [lindex [dict get $shapes $island] 0]]]
      }
      foreach entry [lsort -real -index 1 $ranked] {
        lassign $entry island bound
        if {$bound >= $nearest} {
          break
        }
        foreach run [lindex [dict get $shapes $island] 1] {
          set nearest [expr {min($nearest, [box_distance $x $y $run])}]
        }
      }
      if {$nearest <= $reach} {
        break
      }
      set candidates [dict keys $shapes]
    }
    if {$nearest > $reach} {
      incr beyond
    }
    if {$nearest > [lindex $worst 3]} {
      set worst [list $name $x $y $nearest]
    }
  }
  lassign $worst name x y distance
  puts [format "spares: farthest logic cell %s at (%.2f, %.2f), %.2f um from the nearest spare cell" $name $x $y $distance]
  if {$beyond} {
    fail [format "%d logic cells lie over %.0f um from every spare cell, the farthest %s at %.2f um" $beyond $reach $name $distance]
  }

  # connections, holds and placement status
  set flop_clocks [dict create clk {} hclk {}]
  set held_flops 0
  foreach inst $spares {
    set name [$inst getName]
    if {![dict exists $kinds $name]} {
      continue
    }
    set kind [dict get $kinds $name]
    regexp {^spare_i(\d+)_} $name -> island
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "$name is [$inst getPlacementStatus], not FIRM"
    }
    # A held flop stops the tree builder (ODB-0370), so flops are held only
    # once the tree is built.
    if {$kind eq "flop" && $stage eq "placed"} {
      if {[$inst isDoNotTouch]} {
        fail "$name is dont_touch before the clock tree"
      }
    } elseif {![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    } elseif {$kind eq "flop"} {
      incr held_flops
    }

    if {[dict exists $used $name]} {
      if {$kind eq "tie"} {
        fail "$name is a tie cell, which the used-spares list can't name"
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
          if {$net eq "NULL"} {
            fail "$name/$pin is open, and $name is listed as used"
          } elseif {$driver ne "NULL" && [is_tie [$driver getInst]]} {
            fail "$name/$pin is still on tie net [$net getName], and $name is listed as used"
          } elseif {$driver eq "NULL" && ![llength [$net getBTerms]]} {
            fail "$name/$pin is on net [$net getName], which nothing drives"
          }
        } elseif {[$iterm isOutputSignal]} {
          if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            fail "$name/$pin drives no load, and $name is listed as used"
          }
        }
      }
      # A used flop may sit behind a clock gate, but must still be clocked.
      if {$kind eq "flop"} {
        lassign [clock_source [$inst findITerm CLK]] port gated
        if {$port ni {clk hclk}} {
          fail "$name is clocked by no clock port"
          continue
        }
        dict lappend flop_clocks $port $inst
      }
      continue
    }

    set tied {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail "$name/$pin drives net [$net getName], not left open"
        }
        continue
      }
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$kind eq "gate" || ($kind eq "flop" && $pin in {D SE SI})} {
        lappend tied $iterm
      }
    }
    foreach iterm $tied {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
      if {$driver eq "NULL" || ![dict exists $kinds [[$driver getInst] getName]]
          || [dict get $kinds [[$driver getInst] getName]] ne "tie"
          || ![string match spare_i${island}_* [[$driver getInst] getName]]} {
        fail "$name/$pin is not on a tie net of its island"
      } elseif {![$net isDoNotTouch]} {
        fail "tie net [$net getName] is not dont_touch"
      }
    }

    if {$kind eq "tie"} {
      set net [[lindex [lmap pin [$inst getITerms] {if {[$pin isOutputSignal]} {set pin} else continue}] 0] getNet]
      if {$net eq "NULL"} {
        fail "$name drives nothing"
        continue
      }
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {![string match spare_i${island}_* $load]} {
          fail "tie net [$net getName] reaches $load outside its island"
        }
      }
      if {[llength [$net getBTerms]]} {
        fail "tie net [$net getName] reaches a port"
      }
      if {$stage eq "final" && [$net getWire] eq "NULL"} {
        fail "tie net [$net getName] is not routed"
      }
    }

    if {$kind eq "flop"} {
      lassign [clock_source [$inst findITerm CLK]] port gated
      if {$port ni {clk hclk}} {
        fail "$name is clocked by no clock port"
        continue
      }
      if {$gated} {
        fail "$name is clocked behind a clock gate"
      }
      dict lappend flop_clocks $port $inst
    }
  }

  # flops by clock
  set register_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [regexp {^u_(ahb_regs|cfg_cdc)\.} [$inst getName]]
        && [lindex [clock_source [$inst findITerm CLK]] 0] eq "hclk"} {
      lappend register_flops [box_microns [$inst getBBox]]
    }
  }
  set beside 0
  set farthest 0.0
  foreach inst [dict get $flop_clocks hclk] {
    lassign [box_microns [$inst getBBox]] x_min y_min x_max y_max
    set nearest inf
    foreach box $register_flops {
      set nearest [expr {min($nearest, [box_distance [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}] $box])}]
    }
    set farthest [expr {max($farthest, $nearest)}]
    if {$nearest <= $reach} {
      incr beside
    }
  }
  set clk_count [llength [dict get $flop_clocks clk]]
  set hclk_count [llength [dict get $flop_clocks hclk]]
  puts [format "spares: flops %d on clk, %d on hclk, %d of them within %.0f um of a u_ahb_regs or u_cfg_cdc hclk flop (farthest %.2f um), %d dont_touch" \
    $clk_count $hclk_count $beside $reach $farthest $held_flops]
  if {$clk_count < $clk_flops_min} {
    fail "$clk_count spare flops on clk, $clk_flops_min needed"
  }
  if {$beside < $hclk_flops_min} {
    fail "$beside spare flops on hclk beside the register file and the crossing, $hclk_flops_min needed"
  }

  # used and left, by island
  if {$listed} {
    set totals [dict create gate,used 0 gate,left 0 flop,used 0 flop,left 0]
    foreach island [lsort -integer [dict keys $islands]] {
      set tally [dict create gate,used 0 gate,left 0 flop,used 0 flop,left 0]
      set names {}
      foreach inst [dict get $islands $island] {
        set name [$inst getName]
        set kind [dict get $kinds $name]
        if {$kind eq "tie"} {
          continue
        }
        if {[dict exists $used $name]} {
          dict incr tally $kind,used
          lappend names $name
        } else {
          dict incr tally $kind,left
        }
      }
      dict for {key count} $tally {
        dict incr totals $key $count
      }
      puts [format "spares: island %2d, gates left %2d of %2d, flops left %d of %d, used: %s" $island \
        [dict get $tally gate,left] [expr {[dict get $tally gate,left] + [dict get $tally gate,used]}] \
        [dict get $tally flop,left] [expr {[dict get $tally flop,left] + [dict get $tally flop,used]}] \
        [expr {[llength $names] ? [join [lsort $names]] : "none"}]]
    }
    set used_count [expr {[dict get $totals gate,used] + [dict get $totals flop,used]}]
    puts [format "spares: used %d (gates %d, flops %d), unused %d (gates %d, flops %d)" \
      $used_count [dict get $totals gate,used] [dict get $totals flop,used] \
      [expr {[dict get $totals gate,left] + [dict get $totals flop,left]}] \
      [dict get $totals gate,left] [dict get $totals flop,left]]
  }

  # rows and sites
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] origin_x origin_y
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $origin_x [[$row getSite] getWidth] [$row getOrient]]
  }
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list $inst [$box xMin] [$box xMax]]
  }
  foreach inst $spares {
    set name [$inst getName]
    set box [$inst getBBox]
    set legal 0
    if {[dict exists $rows [$box yMin]]} {
      foreach row [dict get $rows [$box yMin]] {
        lassign $row x_min x_max origin site orient
        if {[$box xMin] >= $x_min && [$box xMax] <= $x_max && ([$box xMin] - $origin) % $site == 0
            && [$inst getOrient] eq $orient} {
          set legal 1
        }
      }
    }
    if {!$legal} {
      fail "$name at [box_microns $box] is not on a row site in the row's orientation"
    }
    foreach other [dict get $occupied [$box yMin]] {
      lassign $other neighbour x_min x_max
      if {$neighbour ne $inst && $x_min < [$box xMax] && [$box xMin] < $x_max} {
        fail "$name overlaps [$neighbour getName]"
      }
    }
  }

  # keep-outs
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lassign [box_microns [$inst getBBox]] x_min y_min x_max y_max
      lappend keepouts [list "SRAM [$inst getName]" [list [expr {$x_min - $macro_margin}] [expr {$y_min - $macro_margin}] \
        [expr {$x_max + $macro_margin}] [expr {$y_max + $macro_margin}]]]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend keepouts [list "placement blockage" [box_microns [$blockage getBBox]]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
          lassign [box_microns $wire] x_min y_min x_max y_max
          lappend keepouts [list "M5 strap of [$net getName]" [list [expr {$x_min - $strap_margin}] $y_min [expr {$x_max + $strap_margin}] $y_max]]
        }
      }
    }
  }
  set core [box_microns [$block getCoreArea]]
  lassign $core core_x_min core_y_min core_x_max core_y_max
  lassign [box_microns [$block getDieArea]] die_x_min die_y_min die_x_max die_y_max
  set strips [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    lassign [box_microns [$bterm getBBox]] x_min y_min x_max y_max
    set x [expr {($x_min + $x_max) / 2}]
    set y [expr {($y_min + $y_max) / 2}]
    set edge [lindex [lsort -real -stride 2 -index 1 [list west [expr {$x - $die_x_min}] east [expr {$die_x_max - $x}] \
      south [expr {$y - $die_y_min}] north [expr {$die_y_max - $y}]]] 0]
    set along [expr {$edge in {west east} ? $y : $x}]
    set depth 0.0
    foreach iterm [$net getITerms] {
      if {[$bterm getName] ni {clk hclk} && [llength [$net getITerms]] == 1
          && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lassign [box_microns [[$iterm getInst] getBBox]] b_x_min b_y_min b_x_max b_y_max
        set depth [expr {max($depth, [dict get [list west [expr {$b_x_max - $core_x_min}] east [expr {$core_x_max - $b_x_min}] \
          south [expr {$b_y_max - $core_y_min}] north [expr {$core_y_max - $b_y_min}]] $edge])}]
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
      west {set box [list $core_x_min $low [expr {$core_x_min + $depth}] $high]}
      east {set box [list [expr {$core_x_max - $depth}] $low $core_x_max $high]}
      south {set box [list $low $core_y_min $high [expr {$core_y_min + $depth}]]}
      north {set box [list $low [expr {$core_y_max - $depth}] $high $core_y_max]}
    }
    lappend keepouts [list "$edge port buffer strip" $box]
  }
  foreach inst $spares {
    set box [box_microns [$inst getBBox]]
    foreach keepout $keepouts {
      lassign $keepout label region
      if {[overlaps $box $region]} {
        fail "[$inst getName] lies on the keep-out of the $label"
        break
      }
    }
  }

  # against the placed layout
  if {[info exists ::env(PLACED_ODB)]} {
    set placed [read_block $::env(PLACED_ODB)]
    puts "spares: compared with $::env(PLACED_ODB)"
    set before [dict create]
    foreach inst [$placed getInsts] {
      if {[string match spare_* [$inst getName]]} {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      }
    }
    foreach inst $spares {
      set name [$inst getName]
      set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      if {![dict exists $before $name]} {
        fail "$name is not in the placed layout"
      } elseif {[dict get $before $name] ne $now} {
        fail "$name was [dict get $before $name] when placed and is $now"
      }
      dict unset before $name
    }
    foreach name [dict keys $before] {
      fail "$name of the placed layout is gone"
    }
  }

  set ::summary [format "%d gates (%.2f%% of %d logic cells), %d flops (%d clk, %d hclk), %.2f um2, %d islands, farthest logic cell %.2f um" \
    $gates [expr {100.0 * $gates / [llength $logic]}] [llength $logic] [dict get $counts flop] $clk_count $hclk_count \
    $area [dict size $islands] $distance]
  if {$listed} {
    append ::summary [format ", used %d, unused %d gates and %d flops" $used_count \
      [dict get $totals gate,left] [dict get $totals flop,left]]
  }
}

if {[catch check message]} {
  puts "FAIL spares: $message"
  exit 1
}
if {[llength $::failures]} {
  set more [expr {[llength $::failures] > 1 ? ", and [expr {[llength $::failures] - 1}] more above" : ""}]
  puts "FAIL spares: [lindex $::failures 0]$more"
  exit 1
}
puts "PASS spares: $::summary"
