# ECO on the routed block
# openroad -exit -no_init flow/eco.tcl, with the flow variables in the
# environment, twice: ECO_PHASE=extract writes the parasitics of
# 5_3_fillcell.odb to eco.spef, and ECO_PHASE=repair changes SLVT cells to
# LVT where setup allows, mends slew and hold against them at both corners,
# routes what changed and writes 5_route.odb. With no slew or hold to mend,
# no wire changes.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [file normalize [info script]]] eco_repair.tcl]
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

set spef $::env(RESULTS_DIR)/eco.spef
if {$::env(ECO_PHASE) eq "extract"} {
  eco_extract $spef
  exit
}
eco_read_timing $spef $::env(EC_THP_SDC)

# threshold-voltage recovery
# Repair before routing works from estimated wires, which read setup slower
# than the extracted block, and it leaves SLVT cells on paths with plenty of
# slack. Every SLVT cell whose paths keep at least the floor at SS becomes
# the LVT cell of the same footprint, so no wire changes. Cells go over in
# rounds from the most slack down, and a swapped cell on any path left under
# the floor goes back. A dont_touch cell keeps its master.
# The floor is 60 ps, where 1.1 spent down to 30. A metal-only fix through
# one spare gate cost 22 to 91 ps at SS (median 52) on the trial 1.3 layout,
# and swapping back to SLVT is not a metal change, so a path that routing
# left above 60 ps keeps room for a spare gate of median delay.
set setup_floor 60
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

set setup_before [eco_slack_ps max]
set candidates {}
set held 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
    if {[$inst isDoNotTouch]} {
      incr held
      continue
    }
    set lvt [get_lib_cells -quiet */${base}_ASAP7_75t_L]
    if {[llength $lvt]} {
      set cell [get_cells [$inst getName]]
      lappend candidates [list $cell [lindex $lvt 0] [lindex [get_lib_cells */[$master getName]] 0]]
    }
  }
}
if {$held} {
  utl::info FLW 334 "$held dont_touch SLVT cells left as they are"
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
set setup_after [eco_slack_ps max]
utl::info FLW 238 [format "%d of %d SLVT cells now LVT, setup %.1f ps before and %.1f ps after" \
  [dict size $swapped] [llength $candidates] $setup_before $setup_after]
if {$setup_after < min($setup_before, $setup_floor)} {
  utl::error FLW 239 "Vt recovery left setup at [format %.1f $setup_after] ps"
}

# The ECO acts on any slew miss, or on hold under 10 ps at either corner,
# and repairs hold to that figure. Routed hold is read within a few ps of
# sign-off, so the full margin of the earlier stages is not asked again.
set hold_target 10
set slew_misses [eco_report_state before]
if {$slew_misses == 0 && [eco_slack_ps min] >= $hold_target} {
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
set before [eco_start_list]

# The resizer re-estimates every net that it touches with its own wire
# model, and on this database it read the 1.8 ps hold miss above as 10 ps
# of slack and changed nothing. The few misses left after routing are
# mended here by hand, and the extracted parasitics of every other net stay
# in use while they are.
set buffers [eco_slew_buffers eco [eco_slew_violators]]
eco_hold_buffers eco [eco_hold_endpoints $hold_target] $hold_target [llength $buffers]
eco_report_state repaired

# new cells legalised and routed
set added [eco_legalise_new $before]
set changed [eco_net_names $added]
set rerouted [eco_unwire $changed]
utl::info FLW 231 "[llength $added] new cells, [llength $changed] nets changed, $rerouted of them lose their wires"
eco_route $changed $::env(REPORTS_DIR)/5_eco_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
