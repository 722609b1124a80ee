# ECO on the routed block
# openroad -exit -no_init flow/eco.tcl, with the flow variables in the
# environment, twice: ECO_PHASE=extract writes the parasitics of
# 5_3_fillcell.odb to eco.spef, and ECO_PHASE=repair changes SLVT cells to
# LVT where setup allows, mends slew and hold against them at both corners,
# routes what changed and writes 5_route.odb. With no slew or hold to mend,
# no wire changes.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Extraction runs in a session of its own. After it, the detailed router
# read the routed block as 660,000 violations and started over.
set spef $::env(RESULTS_DIR)/eco.spef
if {$::env(ECO_PHASE) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The port budgets count from the mean clock arrival, so the constraints
# are read again once the parasitics are in.
set ::clock_tree_built 1
source $::env(EC_THP_SDC)
set_propagated_clock [all_clocks]

proc slack_ps {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc report_state {label} {
  set slew_misses [sta::max_slew_violation_count]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d slew misses" \
    $label [slack_ps max] [slack_ps min] $slew_misses]
  return $slew_misses
}

# threshold-voltage recovery
# Repair before routing works from estimated wires, which read setup slower
# than the extracted block, and it leaves SLVT cells on paths with plenty of
# slack. Every SLVT cell whose paths keep at least the floor at SS becomes
# the LVT cell of the same footprint, so no wire changes. Cells go over in
# rounds from the most slack down, and a swapped cell on any path left under
# the floor goes back.
set setup_floor 30
proc output_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set setup_before [slack_ps max]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
    set lvt [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {[llength $lvt]} {
      set cell [get_cells [$inst getName]]
      lappend candidates [list $cell [lindex $lvt 0] [lindex [get_lib_cells */[$master getName]] 0]]
    }
  }
}

# Cells are keyed by their STA names, which differ from the database's in
# the escapes of bus brackets.
set swapped [dict create]
foreach threshold {400 250 180 140 110 90 75 60 50 40} {
  set count 0
  foreach candidate $candidates {
    lassign $candidate cell lvt slvt
    set name [get_full_name $cell]
    if {![dict exists $swapped $name] && [output_slack $cell] > $threshold} {
      replace_cell $cell $lvt
      dict set swapped $name [list $cell $slvt]
      incr count
    }
  }
  set restored 0
  while 1 {
    set found 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_floor -group_path_count 2000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell ne "" && [dict exists $swapped [get_full_name $cell]]} {
          replace_cell $cell [lindex [dict get $swapped [get_full_name $cell]] 1]
          dict unset swapped [get_full_name $cell]
          incr found
        }
      }
    }
    incr restored $found
    if {!$found} {
      break
    }
  }
  utl::info FLW 237 [format "Vt recovery over %d ps: %d SLVT cells to LVT, %d back, %d in all" \
    $threshold $count $restored [dict size $swapped]]
}
# The worst slack is read only after a full update of the delays, since
# after many swaps back and forth the incremental figure was stale.
sta::delays_invalid
set setup_after [slack_ps max]
utl::info FLW 238 [format "%d of %d SLVT cells now LVT, setup %.1f ps before and %.1f ps after" \
  [dict size $swapped] [llength $candidates] $setup_before $setup_after]
if {$setup_after < min($setup_before, $setup_floor)} {
  utl::error FLW 239 "Vt recovery left setup at [format %.1f $setup_after] ps"
}

# The ECO acts on any slew miss, or on hold under 10 ps at either corner,
# and repairs hold to that figure. Routed hold is read within a few ps of
# sign-off, so the full margin of the earlier stages is not asked again.
set hold_target 10
set slew_misses [report_state before]
if {$slew_misses == 0 && [slack_ps min] >= $hold_target} {
  puts "eco: nothing to repair"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# cells before the repair
remove_fillers

# Incremental global routing follows the cells and nets that change from
# here on, so it starts before the first buffer goes in. Started after the
# insertions, it gave guides only to the new nets whose cell the legaliser
# then moved: in the first closing attempt 32 of 77 new hold nets had no
# guide and stayed open through two router passes. A full global route
# instead left the routed nets without guides, and the detailed router
# started over on all of them. The Vt swaps above need no new wires.
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}

# The resizer re-estimates every net that it touches with its own wire
# model, and on this database it read the 1.8 ps hold miss above as 10 ps
# of slack and changed nothing. The few misses left after routing are
# mended here by hand, and the extracted parasitics of every other net stay
# in use while they are.

# slew: the pins over their limit on each net get a buffer of their own,
# placed in their middle. Sizing up the driver did not help: on the one net
# that failed, a BUFx10 driving 60 pins over about 35 um, the slew at the far
# pins stayed at 343 ps with a BUFx16f, because the wire sets it.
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

# insert_buffer needs the names, or it crashes.
set index 0
dict for {net names} [slew_violators] {
  set x 0
  set y 0
  foreach name $names {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $names]
  set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins $names] -location $location \
    -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
  utl::info FLW 233 "$net: $count pins over the slew limit moved behind a buffer at $location"
  incr index
}

# hold: buffers in front of each endpoint under the target, while its
# setup slack allows
# The paths go stale once a buffer is in, so only their endpoints are kept.
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach name $endpoints {
  set pin [get_pins $name]
  set added 0
  while {[get_property $pin slack_min] < $hold_target && $added < 4} {
    if {[get_property $pin slack_max] < 100} {
      utl::warn FLW 235 "[get_full_name $pin] has too little setup slack for a hold buffer"
      break
    }
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name eco_hold_buffer_$index -net_name eco_hold_net_$index
    incr added
    incr index
  }
  utl::info FLW 236 [format "%s: %d hold buffers, hold slack %.1f ps" \
    [get_full_name $pin] $added [get_property $pin slack_min]]
}
report_state repaired

# Only the new cells move: the rest are locked while they are legalised.
dict for {name status} $before {
  [$block findInst $name] setPlacementStatus LOCKED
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
check_placement -verbose

# Every net of a new cell loses its wires and is routed again.
set changed [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 231 "[llength $added] new cells, [dict size $changed] nets changed, $rerouted of them lose their wires"
global_route -end_incremental

# A changed net without a guide is never routed: the ECO stops here,
# before the detailed router, and names each one.
set unguided {}
foreach name [dict keys $changed] {
  if {[llength [[$block findNet $name] getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  error "ECO: [llength $unguided] changed nets have no route guide: [join $unguided {, }]"
}
utl::info FLW 240 "every one of the [dict size $changed] changed nets has a route guide"

# routing, antennas and fill as in the route stage
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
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
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
