# Checks that stop the flow

# Every register is clocked, every port has a delay, and the timing graph has
# no loop. check_setup misses an output without a delay, so each endpoint
# (output, register or SRAM input) is also asked for its worst path.
proc check_constraints {} {
  if {![check_setup -verbose]} {
    utl::error FLW 121 "check_setup found unconstrained or unclocked logic"
  }
  set endpoints [concat [all_outputs] [all_registers -data_pins]]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend endpoints {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input && is_clock==0"]
    }
  }
  set unconstrained 0
  foreach pin $endpoints {
    foreach path_end [find_timing_paths -unconstrained -to $pin -path_delay max] {
      if {[$path_end is_unconstrained]} {
        utl::warn FLW 125 "unconstrained endpoint [get_full_name $pin]"
        incr unconstrained
        break
      }
    }
  }
  if {$unconstrained} {
    utl::error FLW 126 "$unconstrained unconstrained endpoints"
  }
}

# The SDC is read again with each object query watched. OpenSTA only warns
# about a name that matches nothing, so the count is ours.
proc check_sdc_matches {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  set ::sdc_misses {}
  foreach query $queries {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::watched_QUERY {*}$args]
      if {![llength $found]} {
        lappend ::sdc_misses "QUERY $args"
      }
      return $found
    }]
  }
  set failed [catch {source $::env(EC_THP_SDC)} message]
  foreach query $queries {
    rename ::$query {}
    rename ::watched_$query ::$query
  }
  if {$failed} {
    utl::error FLW 122 "reading $::env(EC_THP_SDC) again failed: $message"
  }
  foreach miss $::sdc_misses {
    utl::warn FLW 123 "matches nothing: $miss"
  }
  if {[llength $::sdc_misses]} {
    utl::error FLW 124 "[llength $::sdc_misses] constraint queries match nothing"
  }
}

# Macros are fixed, lie inside the core on the manufacturing grid in an
# orientation their LEF allows, and overlap no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set errors {}
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend errors "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend errors "$name is off the manufacturing grid at $x $y"
    }
    set orient [$inst getOrient]
    if {($orient in {MX R180} && ![$master getSymmetryX]) ||
        ($orient in {MY R180} && ![$master getSymmetryY]) ||
        $orient ni {R0 MX MY R180}} {
      lappend errors "$name has orientation $orient, which its LEF does not allow"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  foreach error $errors {
    utl::warn FLW 131 $error
  }
  if {[llength $errors]} {
    utl::error FLW 132 "[llength $errors] macro placement errors"
  }
}

# Every supply pin sits on a supply net of its own kind, and each supply net
# is one connected grid. Before detailed placement the rows hold no legal
# cells, so the grid is judged with its fixed instances (macros and taps).
proc check_supplies {} {
  set block [ord::get_db_block]
  set errors 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        utl::warn FLW 141 "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr errors
      }
    }
  }
  if {$errors} {
    utl::error FLW 142 "$errors supply pins are not connected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -floorplanning -net [$net getName] -error_file $::env(REPORTS_DIR)/grid_[$net getName].rpt
    }
  }
}
