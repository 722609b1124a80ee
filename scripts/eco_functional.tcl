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
source [file join [file dirname [file dirname [file normalize [info script]]]] flow eco_repair.tcl]
set phase $::env(ECO_PHASE)
if {$phase eq "edit"} {
  load_design 5_4_eco_start.odb 5_4_eco_start.sdc
} else {
  load_design 5_5_eco_edit.odb 5_4_eco_start.sdc
}
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/eco.spef
set touched_file $::env(RESULTS_DIR)/eco_touched.txt

if {$phase eq "extract"} {
  eco_extract $spef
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

# The routed ECO of the base, on what the patch touched: slew and hold are
# mended only on its nets and cells, and the start keeps the rest as it had
# it. Returns the new buffers.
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
  eco_report_state "$label before"

  # slew on touched nets
  set violators [dict create]
  dict for {net names} [eco_slew_violators] {
    if {$net in $touched_nets} {
      dict set violators $net $names
    } else {
      utl::warn FLW 309 "$net misses its slew limit but the patch did not touch it"
    }
  }
  set buffers [eco_slew_buffers eco_clip $violators]

  # setup: cells on paths under the margin through the touched cells take
  # the SLVT cell of the same footprint, which needs no new wire
  set setup_margin 10
  set swapped 0
  set held [dict create]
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
          if {![llength $faster]} {
            continue
          }
          if {[eco_dont_touch_cell $cell]} {
            dict set held [get_full_name $cell] 1
            continue
          }
          replace_cell $cell [lindex $faster 0]
          incr found
        }
      }
    }
    incr swapped $found
    if {!$found} {
      break
    }
  }
  utl::info FLW 312 "ECO $label: $swapped cells on failing setup paths to SLVT"
  if {[dict size $held]} {
    utl::warn FLW 313 "ECO $label: [dict size $held] dont_touch cells on failing setup paths keep their Vt: [join [dict keys $held] {, }]"
  }
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && [dict exists $touched_cells [[sta::sta_to_db_inst $cell] getName]]} {
        error "ECO $label: setup at [get_full_name [get_property $path endpoint]] is still [format %.1f [sta::time_sta_ui [get_property $path slack]]] ps"
      }
    }
  }

  # hold at touched endpoints
  set endpoints {}
  foreach name [eco_hold_endpoints $trigger] {
    set pin [get_pins $name]
    if {[dict exists $touched_cells [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
      lappend endpoints $name
    } else {
      utl::info FLW 310 [format "%s: hold %.1f ps, left as the start had it" $name [get_property $pin slack_min]]
    }
  }
  lappend buffers {*}[eco_hold_buffers eco_clip $endpoints $target [llength $buffers]]
  eco_report_state "$label repaired"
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
  set added [eco_legalise_new $before]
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
  set before [eco_start_list]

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
  set added [eco_legalise_new $before]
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
  foreach name [eco_net_names $added] {
    dict set changed $name 1
  }

  # hold and slew before routing
  eco_read_timing $::env(RESULTS_DIR)/5_4_eco_start.spef $::env(ECO_SDC)
  set patched [eco_start_list]
  set buffers [repair_touched [dict keys $changed] $hold_target $hold_target "pre-route repair"]
  if {[llength $buffers]} {
    foreach name [eco_net_names [place_buffers $buffers $patched]] {
      dict set changed $name 1
    }
  }

  set rerouted [eco_unwire [dict keys $changed]]
  utl::info FLW 303 "ECO routing: [dict size $changed] nets changed, $rerouted of them lose their wires"
  set touched [open $touched_file w]
  puts $touched [join [dict keys $changed] \n]
  close $touched
  eco_route [dict keys $changed] $::env(REPORTS_DIR)/5_eco_edit_drc.rpt -prefix ECO_FILL_edit_
  orfs_write_db $::env(RESULTS_DIR)/5_5_eco_edit.odb
  exit
}

# repair after routing
eco_read_timing $spef $::env(ECO_SDC)
set touched_nets [split [string trim [read [open $touched_file]]] \n]
global_route -start_incremental
set before [eco_start_list]
set buffers [repair_touched $touched_nets $routed_trigger $hold_target "routed repair"]
if {[llength $buffers] == 0} {
  puts "eco: nothing to repair where the patch touched the block"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}
set changed [eco_net_names [place_buffers $buffers $before]]
set rerouted [eco_unwire $changed]
utl::info FLW 311 "ECO repair routing: [llength $changed] nets changed, $rerouted lose their wires"
eco_route $changed $::env(REPORTS_DIR)/5_eco_repair_drc.rpt -prefix ECO_FILL_repair_
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
