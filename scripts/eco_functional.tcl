# Functional ECO on a routed block
# openroad -exit -no_init scripts/eco_functional.tcl, with the flow variables
# in the environment, three times:
#   ECO_PHASE=edit     the patch (ECO_PATCH, from scripts/eco_patch.py) on
#                      5_4_eco_start.odb, its cells legalised into the sites
#                      of fill around their targets, hold and slew mended on
#                      what it touched, routed: 5_5_eco_edit.odb
#   ECO_PHASE=extract  parasitics of 5_5_eco_edit.odb: eco.spef
#   ECO_PHASE=repair   what routing left under the bar mended, routed and
#                      filled: 5_route.odb
# Every cell of the start keeps its place. Fill goes only where a new cell
# needs its sites, and new fill takes the prefix ECO_FILL_.

source $::env(SCRIPTS_DIR)/load.tcl
set phase $::env(ECO_PHASE)
if {$phase eq "edit"} {
  load_design 5_4_eco_start.odb 5_4_eco_start.sdc
} else {
  load_design 5_5_eco_edit.odb 5_4_eco_start.sdc
}
set block [ord::get_db_block]
set db [ord::get_db]
set spef $::env(RESULTS_DIR)/eco.spef
set touched_file $::env(RESULTS_DIR)/eco_touched.txt

if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# fill around a place
# The fill in a box around each target is taken out, so the legaliser finds
# free sites there. Fill is indexed by row once.
proc index_fill {} {
  global fill_rows
  array unset fill_rows
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set box [$inst getBBox]
      lappend fill_rows([$box yMin]) [list $inst [$box xMin] [$box xMax] [$box yMax]]
    }
  }
}

proc clear_fill {x y width} {
  global fill_rows
  set half_width [ord::microns_to_dbu [expr {$width / 2.0 + 1.5}]]
  set half_height [ord::microns_to_dbu 0.6]
  set cx [ord::microns_to_dbu $x]
  set cy [ord::microns_to_dbu $y]
  set removed 0
  foreach row [array names fill_rows] {
    set cells $fill_rows($row)
    if {[lindex $cells 0 3] <= $cy - $half_height || $row >= $cy + $half_height} {
      continue
    }
    set kept {}
    foreach cell $cells {
      lassign $cell inst x_min x_max
      if {$x_max > $cx - $half_width && $x_min < $cx + $half_width} {
        odb::dbInst_destroy $inst
        incr removed
      } else {
        lappend kept $cell
      }
    }
    set fill_rows($row) $kept
  }
  return $removed
}

# legalise only the cells that are not in the start list
proc legalise_new {before} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [dict get $before [$inst getName]]
    } else {
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
  }
  check_placement -verbose
  return $added
}

# wires of changed nets
# A net whose pins changed loses its wires and is routed again. Supply nets
# are never touched.
proc reroute_nets {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc route_changed {changed label} {
  set block [ord::get_db_block]
  global_route -end_incremental
  set unguided {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    error "ECO $label: [llength $unguided] changed nets have no route guide: [join [lrange $unguided 0 20] {, }]"
  }
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${label}_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
  if {![design_is_routed]} {
    design_is_routed -verbose
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    design_is_routed -verbose
    error "ECO $label left unrouted nets"
  }
  filler_placement -prefix ECO_FILL_${label}_ $::env(FILL_CELLS)
  global_connect
  check_placement
}

proc net_names_of {insts} {
  set names [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

proc start_list {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  return $before
}

proc slack_ps {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc report_state {label} {
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew misses" \
    $label [slack_ps max] [slack_ps min] [sta::max_slew_violation_count]]
}

proc timing_setup {spef_file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
  set ::clock_tree_built 1
  source $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

proc slew_violators {} {
  set report $::env(RESULTS_DIR)/eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set pins [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      set net [get_full_name [get_nets -of_objects [get_pins $name]]]
      if {![dict exists $pins $net] || $name ni [dict get $pins $net]} {
        dict lappend pins $net $name
      }
    }
  }
  close $file
  return $pins
}

# the first buffer number that neither repair has used
proc free_index {index} {
  set block [ord::get_db_block]
  while {[$block findInst eco_clip_hold_buffer_$index] ne "NULL"
         || [$block findInst eco_clip_slew_buffer_$index] ne "NULL"} {
    incr index
  }
  return $index
}

# The routed ECO of the base, on what the patch touched: the pins over the
# slew limit on each net go behind a buffer of their own, and each endpoint
# with hold under the trigger gets buffers until it reaches the target,
# while its setup slack allows. Endpoints that the patch did not touch are
# left as the start had them. Returns the new buffers.
proc repair_touched {touched_nets trigger target label} {
  set block [ord::get_db_block]
  set touched_cells [dict create]
  foreach name $touched_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        dict set touched_cells [[$iterm getInst] getName] 1
      }
    }
  }
  utl::info FLW 304 "ECO $label: [llength $touched_nets] nets and [dict size $touched_cells] cells touched"
  report_state "$label before"

  set buffers {}
  set index 0
  dict for {net names} [slew_violators] {
    if {$net ni $touched_nets} {
      utl::warn FLW 309 "$net misses its slew limit but the patch did not touch it"
      continue
    }
    set x 0
    set y 0
    foreach name $names {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $names]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    set index [free_index $index]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $names] -location $location \
      -buffer_name eco_clip_slew_buffer_$index -net_name eco_clip_slew_net_$index
    lappend buffers eco_clip_slew_buffer_$index
    utl::info FLW 305 "$net: $count pins over the slew limit moved behind a buffer at $location"
    incr index
  }

  # setup: cells on paths under the margin through the touched cells take
  # the SLVT cell of the same footprint, which needs no new wire
  set setup_margin 10
  set swapped 0
  for {set round 0} {$round < 10} {incr round} {
    set found 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
      set cells {}
      set through 0
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne ""} {
          lappend cells $cell
          if {[dict exists $touched_cells [[sta::sta_to_db_inst $cell] getName]]} {
            set through 1
          }
        }
      }
      if {!$through} {
        continue
      }
      foreach cell $cells {
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] && ![string match "*DFF*" $base]
            && ![string match "SDF*" $base] && ![string match "ICG*" $base] && ![string match "HB*" $base]} {
          set faster [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
          if {[llength $faster]} {
            replace_cell $cell [lindex $faster 0]
            incr found
          }
        }
      }
    }
    incr swapped $found
    if {!$found} {
      break
    }
  }
  utl::info FLW 312 "ECO $label: $swapped cells on failing setup paths to SLVT"
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [dict exists $touched_cells [[sta::sta_to_db_inst $cell] getName]]} {
        error "ECO $label: setup at [get_full_name [get_property $path endpoint]] is still [format %.1f [sta::time_sta_ui [get_property $path slack]]] ps"
      }
    }
  }

  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $trigger -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    set cell [[sta::sta_to_db_pin $pin] getInst]
    if {![dict exists $touched_cells [$cell getName]]} {
      utl::info FLW 310 [format "%s: hold %.1f ps, left as the start had it" $name [get_property $pin slack_min]]
      continue
    }
    set added 0
    while {[get_property $pin slack_min] < $target && $added < 4} {
      if {[get_property $pin slack_max] < 100} {
        utl::warn FLW 306 "[get_full_name $pin] has too little setup slack for a hold buffer"
        break
      }
      set index [free_index $index]
      insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [list $pin] \
        -buffer_name eco_clip_hold_buffer_$index -net_name eco_clip_hold_net_$index
      lappend buffers eco_clip_hold_buffer_$index
      incr added
      incr index
    }
    utl::info FLW 307 [format "%s: %d hold buffers, hold slack %.1f ps" \
      [get_full_name $pin] $added [get_property $pin slack_min]]
  }
  report_state "$label repaired"
  return $buffers
}

# buffers into free sites next to them
proc place_buffers {buffers before} {
  set block [ord::get_db_block]
  index_fill
  set fill_removed 0
  foreach name $buffers {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    incr fill_removed [clear_fill [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [ord::dbu_to_microns [[$inst getMaster] getWidth]]]
  }
  set added [legalise_new $before]
  utl::info FLW 308 "ECO buffers: [llength $added] legalised, $fill_removed fill cells taken out"
  return $added
}

# hold under 10 ps is mended to 10 ps before routing, from the start's
# parasitics and no wire on new nets. After routing, only hold under the
# release's 6 ps bar or a slew miss sends the touched part round again.
set hold_target 10
set routed_trigger 6

if {$phase eq "edit"} {
  # Incremental global routing follows every cell and net that changes from
  # here on, so it starts before the first edit.
  global_route -start_incremental
  set before [start_list]

  source $::env(ECO_PATCH)
  utl::info FLW 301 "ECO patch: [llength $eco_new_cells] cells added, [llength $eco_removed] removed"
  set changed [dict create]
  foreach name $eco_changed_nets {
    dict set changed $name 1
  }

  # nets left with no pins by the removed cells
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset changed $name
    }
  }

  # new cells at their targets, in sites freed of fill
  index_fill
  set fill_removed 0
  foreach inst $eco_new_cells {
    lassign $eco_target([$inst getName]) x y
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    incr fill_removed [clear_fill $x $y $width]
    $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2.0}]] \
      [ord::microns_to_dbu [expr {$y - $height / 2.0}]]
    $inst setPlacementStatus PLACED
  }
  global_connect
  set added [legalise_new $before]
  set worst 0.0
  foreach inst $added {
    lassign $eco_target([$inst getName]) x y
    set box [$inst getBBox]
    set moved [expr {abs([ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x)
                     + abs([ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
    set worst [expr {max($worst, $moved)}]
  }
  utl::info FLW 302 [format "ECO placement: %d cells legalised, %d fill cells taken out, at most %.2f um from the target" \
    [llength $added] $fill_removed $worst]
  foreach name [net_names_of $added] {
    dict set changed $name 1
  }

  # hold and slew before routing
  timing_setup $::env(RESULTS_DIR)/5_4_eco_start.spef
  set patched [start_list]
  set buffers [repair_touched [dict keys $changed] $hold_target $hold_target "pre-route repair"]
  if {[llength $buffers]} {
    foreach name [net_names_of [place_buffers $buffers $patched]] {
      dict set changed $name 1
    }
  }

  set rerouted [reroute_nets [dict keys $changed]]
  utl::info FLW 303 "ECO routing: [dict size $changed] nets changed, $rerouted of them lose their wires"
  set touched [open $touched_file w]
  puts $touched [join [dict keys $changed] \n]
  close $touched
  route_changed [dict keys $changed] edit
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_edit.odb
  exit
}

# repair after routing
timing_setup $spef
set touched_nets [split [string trim [read [open $touched_file]]] \n]
global_route -start_incremental
set before [start_list]
set buffers [repair_touched $touched_nets $routed_trigger $hold_target "routed repair"]
if {[llength $buffers] == 0} {
  puts "eco: nothing to repair where the patch touched the block"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
set changed [net_names_of [place_buffers $buffers $before]]
set rerouted [reroute_nets $changed]
utl::info FLW 311 "ECO repair routing: [llength $changed] nets changed, $rerouted lose their wires"
route_changed $changed repair
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
