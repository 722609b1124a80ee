# Floorplan targets on the floorplan and placed databases and the flow settings
# openroad -exit -no_init scripts/check_floorplan.tcl, with the flow variables
# in the environment and FLOORPLAN_ODB and PLACED_ODB set

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

proc open_block {path} {
  if {![file exists $path]} {
    fail "no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# flow settings
set targets {
  MAX_ROUTING_LAYER M7
}
foreach {name value} $targets {
  if {![info exists ::env($name)]} {
    fail "setting $name is not set"
  } elseif {$::env($name) ne $value} {
    fail "setting $name is $::env($name), the target is $value"
  } else {
    pass "setting $name = $value"
  }
}
foreach name {MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y SRAM_BAND_SHARE SRAM_CHANNEL} {
  if {![info exists ::env($name)]} {
    fail "setting $name is not set"
    exit 1
  }
}
set halo [expr {min($::env(MACRO_ROWS_HALO_X), $::env(MACRO_ROWS_HALO_Y))}]

# utilization and outline at the floorplan
# Cells and SRAMs over the core, with taps and end caps left out.
set floorplan [open_block $::env(FLOORPLAN_ODB)]
set area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    continue
  }
  set area [expr {$area + [um $floorplan [$master getWidth]] * [um $floorplan [$master getHeight]]}]
}
set core [$floorplan getCoreArea]
set core_area [expr {[um $floorplan [$core dx]] * [um $floorplan [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
if {abs($utilization - 46.0) > 0.5} {
  fail [format "utilization at the floorplan %.2f%%, the target is 46%% within 0.5" $utilization]
} else {
  pass [format "utilization at the floorplan %.2f%%" $utilization]
}

# The die is 4:3 within one site width and one row height.
set die [$floorplan getDieArea]
set die_width [um $floorplan [$die dx]]
set die_height [um $floorplan [$die dy]]
set site [[lindex [$floorplan getRows] 0] getSite]
set site_width [um $floorplan [$site getWidth]]
set row_height [um $floorplan [$site getHeight]]
set width_error [expr {abs($die_width - 4.0 / 3.0 * $die_height)}]
set height_error [expr {abs($die_height - 0.75 * $die_width)}]
if {$width_error > $site_width || $height_error > $row_height} {
  fail [format "die %.3f x %.3f um is not 4:3 (width off by %.3f um, height by %.3f um)" \
    $die_width $die_height $width_error $height_error]
} else {
  pass [format "die %.3f x %.3f um, %.1f um2, 4:3 within %.3f um in width" \
    $die_width $die_height [expr {$die_width * $die_height}] $width_error]
}

# the placed design from here on
set block [open_block $::env(PLACED_ODB)]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [um $block [$core xMin]]
set core_bottom [um $block [$core yMin]]
set core_right [um $block [$core xMax]]
set core_top [um $block [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set band_left [expr {$core_left + $core_width * (1 - $::env(SRAM_BAND_SHARE)) / 2}]
set band_right [expr {$core_left + $core_width * (1 + $::env(SRAM_BAND_SHARE)) / 2}]

# SRAMs: in the band, flush with the north or south core edge
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams $inst
  }
}
if {[llength $srams] != 8} {
  fail "[llength $srams] instances of fakeregfile_64x64, 8 expected"
}
set flush 0.1
set sides [dict create north 0 south 0]
foreach inst $srams {
  set name [$inst getName]
  set box [$inst getBBox]
  set left [um $block [$box xMin]]
  set right [um $block [$box xMax]]
  set bottom [um $block [$box yMin]]
  set top [um $block [$box yMax]]
  if {$left < $band_left - $flush || $right > $band_right + $flush} {
    fail [format "%s at x %.2f to %.2f is outside the band %.2f to %.2f" $name $left $right $band_left $band_right]
  }
  if {$top <= $core_top && $core_top - $top <= $flush} {
    dict incr sides north
  } elseif {$bottom >= $core_bottom && $bottom - $core_bottom <= $flush} {
    dict incr sides south
  } else {
    fail [format "%s at y %.3f to %.3f is not flush with a core edge (%.3f, %.3f)" $name $bottom $top $core_bottom $core_top]
  }
}
if {[dict get $sides north] == 4 && [dict get $sides south] == 4} {
  pass "8 SRAMs in the band x [format %.2f $band_left] to [format %.2f $band_right], 4 flush north and 4 flush south"
} else {
  fail "SRAMs flush north [dict get $sides north] and south [dict get $sides south], 4 each expected"
}

# SRAM pairs: the two SRAMs of a copy face each other across their channel.
# A pin edge is the side on which the signal pins of the placed SRAM lie.
proc pin_side {block inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$sum / $count < $centre ? "west" : "east"}]
}
set copies [dict create]
foreach inst $srams {
  regexp {^(.*)[./][^./]+[./][^./]+$} [$inst getName] -> copy
  dict lappend copies $copy $inst
}
set copy_spans {}
foreach copy [dict keys $copies] {
  set pair [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $copies $copy]]
  if {[llength $pair] != 2} {
    fail "copy $copy has [llength $pair] SRAMs"
    continue
  }
  lassign $pair west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set channel [um $block [expr {[$east_box xMin] - [$west_box xMax]}]]
  if {[pin_side $block $west] ne "east" || [pin_side $block $east] ne "west"} {
    fail "copy $copy: pins face [pin_side $block $west] and [pin_side $block $east] ([$west getOrient], [$east getOrient])"
  } elseif {[$west_box yMin] != [$east_box yMin]} {
    fail "copy $copy: the two SRAMs are not level"
  } elseif {abs($channel - $::env(SRAM_CHANNEL)) > 0.5} {
    fail [format "copy %s: channel %.2f um, %s um planned" $copy $channel $::env(SRAM_CHANNEL)]
  } else {
    pass [format "copy %s faces its partner (%s, %s) across %.2f um" $copy [$west getOrient] [$east getOrient] $channel]
  }
  lappend copy_spans [list [$west_box xMin] [$east_box xMax] [$west_box yMin]]
}
foreach this $copy_spans {
  foreach other $copy_spans {
    lassign $this this_left this_right this_y
    lassign $other other_left other_right other_y
    if {$this_y == $other_y && $other_left > $this_right && [um $block [expr {$other_left - $this_right}]] < 4.0} {
      fail "copies less than 4 um apart"
    }
  }
}

# keep-outs: no row comes within the halo of an SRAM, and the gap between
# the two copies in each row has a soft blockage at its mouth
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron]) - 1}]
set intrusions 0
foreach inst $srams {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_dbu && [$box xMin] - $halo_dbu < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_dbu && [$box yMin] - $halo_dbu < [$row_box yMax]} {
      incr intrusions
    }
  }
}
if {$intrusions} {
  fail "$intrusions rows come within the $halo um halo of an SRAM"
} else {
  pass "rows keep the $halo um halo around every SRAM"
}
set mouths 0
foreach this $copy_spans {
  foreach other $copy_spans {
    lassign $this this_left this_right this_y
    lassign $other other_left other_right other_y
    if {$this_y != $other_y || $other_left <= $this_right} {
      continue
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= $this_right && [$box xMax] >= $other_left} {
        incr mouths
        break
      }
    }
  }
}
if {$mouths == 2} {
  pass "soft blockages cover both gaps between copies"
} else {
  fail "$mouths of the 2 gaps between copies have a soft blockage"
}

# pin sides
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set die_width [um $block [$die dx]]
set expected {
  {pcs_* dac_*} west
  {adc_* ffe_* err_*} east
  {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp hclk hresetn} north
  {clk rst_n scan_en test_mode scan_in* scan_out*} south
}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge [pin_edge $block $bterm]
  set x [um $block [[$bterm getBBox] xMin]]
  set wanted ""
  foreach {patterns side} $expected {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    fail "port $name has no planned side"
  } elseif {$edge ne $wanted} {
    fail "port $name is on the $edge edge, planned $wanted"
  } elseif {$wanted eq "north" && $x < $band_right} {
    fail [format "port %s at x %.2f is west of the SRAM band's end %.2f" $name $x $band_right]
  } elseif {$wanted eq "south" && $x > $band_left} {
    fail [format "port %s at x %.2f is not at the west end of the south edge" $name $x]
  } elseif {$name eq "clk" && $x > 0.05 * $die_width} {
    fail [format "clk at x %.2f is not at the southwest corner" $x]
  } else {
    incr placed
  }
}
pass "$placed signal pins on their planned edges"
foreach name {scan_in scan_out} {
  set count 0
  foreach bterm [$block getBTerms] {
    if {[string match "$name\\\[*\\\]" [$bterm getName]]} {
      incr count
    }
  }
  if {$count != 8} {
    fail "$count $name ports, 8 chains planned"
  }
}

# layers: signal pins on M1 to M7, supply pins on M8 and M9 only
set top_signal [[[$block getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        dict set supply_layers [$bterm getName] [$layer getName] 1
        if {[$layer getName] ni {M8 M9}} {
          fail "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_signal} {
        fail "signal pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $supply_layers $net]} {
    fail "$net has no block pins"
  } else {
    pass "$net pins on [lsort [dict keys [dict get $supply_layers $net]]]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        fail "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
