# Hand-off views of the routed block, one kind a session
# openroad -exit -no_init flow/views.tcl, with the flow variables in the
# environment, ODB, SPEF, OUT (the file to write) and VIEW set:
#   clock_slew  clock-port transitions at VIEW_CORNER, as Tcl for the lib view
#   lib   timing model at VIEW_CORNER (slow or fast), from the func constraints
#   sdc   constraints of VIEW_MODE (func or shift), written flat
#   lef   abstract

proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

foreach name {ODB SPEF OUT VIEW EC_THP_SDC} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(ODB) $::env(SPEF) $::env(EC_THP_SDC)] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
set view $::env(VIEW)

# one corner a session
# With both corners loaded, a fast model takes the slow corner's
# clock-to-output and hides hold misses at the top.
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
  set corner $::env(VIEW_CORNER)
}
switch -- $corner {
  slow { set lib_variable SLOW_LIB_FILES }
  fast { set lib_variable FAST_LIB_FILES }
  default { fail "unknown corner $corner" }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env($lib_variable) {
  if {![file exists $lib]} {
    fail "no Liberty $lib"
  }
  read_liberty $lib
}
read_db $::env(ODB)

# abstract
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
  puts "views: wrote $::env(OUT)"
  exit 0
}

# constraints
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# The timing model leaves input drivers and output loads to the top, which
# times its own, so set_driving_cell and set_load do nothing while the SDC
# is read. Kept, the driver's delay goes into every arc, and the load is
# counted once in the arrival and again in the model's load tables.
if {$view eq "lib"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  rename set_load sdc_set_load
  proc set_load {args} {}
}
read_spef $::env(SPEF)
read_sdc $::env(EC_THP_SDC)
set_propagated_clock [all_clocks]

# Without its driver a clock port would switch in zero time, and the first
# clock buffers would come out faster in the model than in the block. The
# transitions that the SDC's driver gives are measured in a session of
# their own, where the driver stays, and set on the clock ports here.
if {$view eq "lib"} {
  if {![info exists ::env(CLOCK_SLEW)] || ![file exists $::env(CLOCK_SLEW)]} {
    fail "no clock-port transitions (set CLOCK_SLEW)"
  }
  source $::env(CLOCK_SLEW)
}

switch -- $view {
  clock_slew {
    set out [open $::env(OUT) w]
    foreach clock [all_clocks] {
      foreach port [get_property $clock sources] {
        set name [get_full_name $port]
        puts $out [format "set_input_transition -rise %.2f \[get_ports %s\]" \
          [get_property $port slew_max_rise] $name]
        puts $out [format "set_input_transition -fall %.2f \[get_ports %s\]" \
          [get_property $port slew_max_fall] $name]
      }
    }
    close $out
  }
  sdc {
    write_sdc -no_timestamp $::env(OUT)
  }
  lib {
    set_clock_latency -source 0 [all_clocks]
    set name [file rootname [file tail $::env(OUT)]]
    write_timing_model -library_name $name -cell_name ec_thp $::env(OUT)
  }
  default {
    fail "unknown view $view"
  }
}
puts "views: wrote $::env(OUT) ($mode, $corner corner)"
