# Routed repair shared by the ECO scripts

# Extraction runs in a session of its own. After it, the detailed router
# read the routed block as 660,000 violations and started over.
proc eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}

# The port budgets count from the mean clock arrival, so the constraints
# are read again once the parasitics are in.
proc eco_read_timing {spef sdc} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
}

proc eco_slack_ps {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc eco_report_state {label} {
  set slew_misses [sta::max_slew_violation_count]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew misses" \
    $label [eco_slack_ps max] [eco_slack_ps min] $slew_misses]
  return $slew_misses
}

# dont_touch guard
# OpenROAD refuses a new master for a dont_touch cell (ODB-0368) and a
# buffer in front of its input or on its net (RSZ-3017), both as errors that
# end the session. The legaliser, on the other hand, moves a dont_touch cell
# that is not locked. The steps below skip such cells and pins with a
# message instead.
proc eco_dont_touch_cell {cell} {
  return [[sta::sta_to_db_inst $cell] isDoNotTouch]
}

proc eco_dont_touch_pin {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} {
    return 0
  }
  set net [$db_pin getNet]
  return [expr {[[$db_pin getInst] isDoNotTouch] || ($net ne "NULL" && [$net isDoNotTouch])}]
}

# slew: {net {pins over the limit}}
proc eco_slew_violators {} {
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

# The pins over their limit on each net get a buffer of their own, placed
# in their middle. Sizing up the driver did not help: on the one net that
# failed, a BUFx10 driving 60 pins over about 35 um, the slew at the far pins
# stayed at 343 ps with a BUFx16f, because the wire sets it.
# insert_buffer needs the names, or it crashes. It appends a counter of its
# own to them, so the names are unique and are read back from the new cell.
proc eco_slew_buffers {prefix violators} {
  set buffers {}
  set index 0
  dict for {net names} $violators {
    set loads {}
    foreach name $names {
      if {[eco_dont_touch_pin [get_pins $name]]} {
        utl::warn FLW 331 "$name is on a dont_touch cell or net and gets no slew buffer"
      } else {
        lappend loads $name
      }
    }
    if {![llength $loads]} {
      continue
    }
    set x 0
    set y 0
    foreach name $loads {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set count [llength $loads]
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $loads] -location $location \
      -buffer_name ${prefix}_slew_buffer_$index -net_name ${prefix}_slew_net_$index]
    lappend buffers [get_full_name $buffer]
    utl::info FLW 233 "$net: $count pins over the slew limit moved behind a buffer at $location"
    incr index
  }
  return $buffers
}

# hold: endpoints under the trigger
# The paths go stale once a buffer is in, so only their endpoints are kept.
proc eco_hold_endpoints {trigger} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $trigger -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  return $endpoints
}

# Buffers go in front of each endpoint until it reaches the target, at most
# four, while its setup slack allows. Numbering starts at index.
proc eco_hold_buffers {prefix endpoints target index} {
  set buffers {}
  foreach name $endpoints {
    set pin [get_pins $name]
    if {[eco_dont_touch_pin $pin]} {
      utl::warn FLW 332 [format "%s is on a dont_touch cell or net and gets no hold buffer, hold slack %.1f ps" \
        $name [get_property $pin slack_min]]
      continue
    }
    set added 0
    while {[get_property $pin slack_min] < $target && $added < 4} {
      if {[get_property $pin slack_max] < 100} {
        utl::warn FLW 235 "[get_full_name $pin] has too little setup slack for a hold buffer"
        break
      }
      set buffer [insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [list $pin] \
        -buffer_name ${prefix}_hold_buffer_$index -net_name ${prefix}_hold_net_$index]
      lappend buffers [get_full_name $buffer]
      incr added
      incr index
    }
    utl::info FLW 236 [format "%s: %d hold buffers, hold slack %.1f ps" \
      [get_full_name $pin] $added [get_property $pin slack_min]]
  }
  return $buffers
}

# {instance placement status} of the block as it stands
proc eco_start_list {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getPlacementStatus]
  }
  return $before
}

# Only the cells that are not in the start list move: the rest are locked
# while they are legalised. A new cell also gets its location set once more,
# so that incremental global routing sees it even where the legaliser left
# it in place. A dont_touch cell that moved anyway stops the ECO.
proc eco_legalise_new {before} {
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
    if {[$inst isDoNotTouch]} {
      lappend held $inst [$inst getLocation]
    }
  }
  detailed_placement
  set added {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      $inst setPlacementStatus [dict get $before [$inst getName]]
    } else {
      $inst setPlacementStatus PLACED
      $inst setLocation {*}[$inst getLocation]
      lappend added $inst
    }
  }
  foreach {inst location} $held {
    if {[$inst getLocation] ne $location} {
      utl::error FLW 333 "dont_touch cell [$inst getName] moved from $location to [$inst getLocation]"
    }
  }
  check_placement -verbose
  return $added
}

proc eco_net_names {insts} {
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

# A net whose pins changed loses its wires and is routed again. Supply nets
# are never touched. Returns how many had wires.
proc eco_unwire {names} {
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

# Routing, antennas and fill as in the route stage. Global routing must
# have been started with -start_incremental before the first change.
# Arguments after the report go to filler_placement.
proc eco_route {changed drc_report args} {
  set block [ord::get_db_block]
  global_route -end_incremental

  # A changed net without a guide is never routed, so the ECO stops here,
  # before the detailed router, and names them.
  set unguided {}
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided $name
    }
  }
  if {[llength $unguided] > 0} {
    error "ECO: [llength $unguided] changed nets have no route guide: [join [lrange $unguided 0 20] {, }]"
  }
  utl::info FLW 240 "every one of the [llength $changed] changed nets has a route guide"

  set route_args [list -output_drc $drc_report \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$route_args
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }

  # The router can end with a net still open. Its names go to the log, and
  # one more pass of the router takes it up.
  if {![design_is_routed]} {
    design_is_routed -verbose
    detailed_route {*}$route_args
  }
  if {![design_is_routed]} {
    design_is_routed -verbose
    error "ECO left unrouted nets"
  }

  filler_placement {*}$args $::env(FILL_CELLS)
  global_connect
  check_placement
}
