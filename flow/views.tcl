# Hand-off views of the routed block, one kind a session
# openroad -exit -no_init flow/views.tcl, with the flow variables in the
# environment, ODB, SPEF, OUT (the file to write) and VIEW set:
#   clock_slew  input-port transitions at VIEW_CORNER, as Tcl for the lib view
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

  # The port delays count from a register clock pin, and OpenSTA can't
  # replace such a delay. Only each port's clock is kept, and the arcs are
  # timed below from that clock's edge at the port.
  set port_clocks {}
  foreach command {set_input_delay set_output_delay} {
    rename $command sdc_$command
    proc $command {args} {
      set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
      foreach port [lindex $args end] {
        dict set ::port_clocks [get_full_name $port] [list $port $clock]
      }
    }
  }

  # The top derates the model's delay arcs by the SDC's global derate, as
  # it does every cell, so clk-to-output is written divided by it.
  set global_derates {early 1.0 late 1.0}
  rename set_timing_derate sdc_set_timing_derate
  proc set_timing_derate {args} {
    if {[llength $args] == 2 && [lindex $args 0] in {-early -late}} {
      dict set ::global_derates [string range [lindex $args 0] 1 end] [lindex $args 1]
    }
    eval [linsert $args 0 sdc_set_timing_derate]
  }

  # A bound with -ignore_clock_latency (rst_n) is met without the capture
  # clock's latency, so its arc must not take that latency off.
  set unlatched {}
  rename set_max_delay sdc_set_max_delay
  proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {"-ignore_clock_latency" in $args && $from >= 0} {
      foreach object [lindex $args [expr {$from + 1}]] {
        lappend ::unlatched [get_full_name $object]
      }
    }
    # read_sdc rejects {*} in a proc that the SDC calls.
    eval [linsert $args 0 sdc_set_max_delay]
  }
}
read_spef $::env(SPEF)
read_sdc $::env(EC_THP_SDC)
set_propagated_clock [all_clocks]

# Without its driver a port would switch in zero time, and the first
# buffers behind it would come out faster in the model than in the block.
# The transitions that the SDC's driver gives are measured in a session of
# their own, where the driver stays, and set on every input here.
if {$view eq "lib"} {
  if {![info exists ::env(CLOCK_SLEW)] || ![file exists $::env(CLOCK_SLEW)]} {
    fail "no input-port transitions (set CLOCK_SLEW)"
  }
  source $::env(CLOCK_SLEW)
}

# derated arcs
# write_timing_model sets the SDC's derates aside and keeps the latest
# clk-to-output figure at both corners. Each arc is timed again here with
# the derates, SRAMs included, and its values in the file are replaced:
# setup and hold as data delay against capture latency, clk-to-output as
# the arrival at each load of the table. The slow model takes the latest
# arrival and the fast one the earliest, since the top reads it for hold.
proc derate_model {file corner} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set top_derate [dict get $::global_derates [expr {$corner eq "slow" ? "late" : "early"}]]
  set file_handle [open $file]
  set lines [split [read $file_handle] \n]
  close $file_handle
  dict for {name port_clock} $::port_clocks {
    lassign $port_clock port clock
    if {[get_property $port direction] eq "input"} {
      sdc_set_input_delay 0 -clock $clock $port
    } else {
      sdc_set_output_delay 0 -clock $clock $port
    }
  }

  # setup and hold
  set values {}
  dict for {name port_clock} $::port_clocks {
    set port [lindex $port_clock 0]
    if {[get_property $port direction] ne "input"} {
      continue
    }
    foreach rf {rise fall} {
      foreach check_side {max min} {
        foreach end [find_timing_paths -${rf}_from $port -path_delay $check_side -group_path_count 20] {
          if {![$end is_check] && ![$end is_path_delay]} {
            continue
          }
          set latency 0
          if {![$end is_path_delay] || $name ni $::unlatched} {
            set latency [$end target_clk_delay]
          }
          set data [$end data_arrival_time]
          if {$check_side eq "max"} {
            set margin [expr {$data - $latency + [$end margin]}]
            set type setup
          } else {
            set margin [expr {$latency - $data + [$end margin]}]
            set type hold
          }
          # A bound that ignores latency ends without a capture clock, so
          # its arc goes to the rising edge of the port's own clock.
          if {[$end target_clk_path] eq "NULL" && $latency == 0} {
            lassign [list [lindex $port_clock 1] ^] clock mark
          } else {
            lassign [path_clock [$end target_clk_path]] clock mark
          }
          set key [list $name [clock_pin $clock] ${type}_[edge_name $mark] ${rf}_constraint]
          set margin [sta::time_sta_ui $margin]
          if {![dict exists $values $key] || $margin > [dict get $values $key]} {
            dict set values $key $margin
          }
        }
      }
    }
  }

  # clk-to-output at each load of the table
  set template [lsearch -inline -regexp $lines {^\s*index_1\(}]
  if {![regexp {index_1\("([^"]+)"\)} $template -> loads]} {
    fail "no load index in $file"
  }
  set loads [split [string map {" " ""} $loads] ,]

  # The top counts the model pin's own capacitance, the port wire, in the
  # load it looks up, so the block is timed with the rest of that load.
  set pin_caps {}
  set pin ""
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*capacitance : (\S+);} $line -> cap]} {
      dict set pin_caps $pin $cap
      set pin ""
    }
  }
  foreach load $loads {
    dict for {name port_clock} $::port_clocks {
      set port [lindex $port_clock 0]
      if {[get_property $port direction] eq "output"} {
        sdc_set_load [expr {max(0.0, $load - [dict get $pin_caps $name])}] $port
      }
    }
    # A port load is timed only once the SPEF is read again.
    read_spef $::env(SPEF)
    dict for {name port_clock} $::port_clocks {
      set port [lindex $port_clock 0]
      if {[get_property $port direction] ne "output"} {
        continue
      }
      foreach rf {rise fall} {
        set found {}
        foreach end [find_timing_paths -${rf}_to $port -path_delay $side -endpoint_path_count 10] {
          lassign [path_clock [$end path]] clock mark
          set key [list $name [clock_pin $clock] [edge_name $mark]_edge]
          set arrival [sta::time_sta_ui [$end data_arrival_time]]
          if {![dict exists $found $key] || ($side eq "max") == ($arrival > [dict get $found $key])} {
            dict set found $key $arrival
          }
        }
        dict for {key arrival} $found {
          dict lappend values [linsert $key end cell_$rf] [expr {$arrival / $top_derate}]
          dict lappend values [linsert $key end ${rf}_transition] \
            [get_property $port slew_${side}_$rf]
        }
      }
    }
  }

  # values into the file
  set pin ""
  set related ""
  set type ""
  set table ""
  set replaced {}
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)\s*\{} $line -> pin]} {
    } elseif {[regexp {related_pin : "(.+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\) \{} $line -> table]} {
    } elseif {$table ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      if {[regexp {^(setup|hold)_|_edge$} $type]} {
        set key [list $pin $related $type $table]
        if {![dict exists $values $key]} {
          fail "no derated figure for $type $table of $pin from $related"
        }
        set figures [lmap value [dict get $values $key] {format %.5f $value}]
        set line "${indent}values(\"[join $figures ,]\");"
        dict set replaced $key 1
      }
      set table ""
    }
    lappend kept $line
  }
  foreach key [dict keys $values] {
    if {![dict exists $replaced $key]} {
      fail "[lindex $key 0] has a [lindex $key 2] path from [lindex $key 1] and no such arc in $file"
    }
  }
  set file_handle [open $file w]
  puts -nonewline $file_handle [join $kept \n]
  close $file_handle
  puts "views: [dict size $replaced] tables of $file derated at the $corner corner"
}

# clock and edge of a path, from its tag
proc path_clock {path} {
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
    fail "a path of the model has no clock edge"
  }
  return [list $clock $mark]
}

proc clock_pin {clock} {
  return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

proc edge_name {mark} {
  return [expr {$mark eq "^" ? "rising" : "falling"}]
}

switch -- $view {
  clock_slew {
    set out [open $::env(OUT) w]
    foreach port [all_inputs] {
      foreach side {min max} {
        foreach rf {rise fall} {
          puts $out [format "set_input_transition -%s -%s %.2f \[get_ports {%s}\]" \
            $rf $side [get_property $port slew_${side}_$rf] [get_full_name $port]]
        }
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
    derate_model $::env(OUT) $corner
  }
  default {
    fail "unknown view $view"
  }
}
puts "views: wrote $::env(OUT) ($mode, $corner corner)"
