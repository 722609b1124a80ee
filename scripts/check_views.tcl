# Hand-off views against each other and against the routed block
# openroad -exit -no_init scripts/check_views.tcl from the project root, with
# the flow variables in the environment and VIEWS, ODB, SPEF, WORK and STEP
# (pins, block or model) set, and CORNER (slow or fast) for block and model

proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

set misses 0
proc miss {message} {
  puts "FAIL views: $message"
  incr ::misses
}

foreach name {VIEWS ODB SPEF WORK STEP} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set views $::env(VIEWS)
set work $::env(WORK)
set step $::env(STEP)
foreach file [list $::env(ODB) $::env(SPEF) $views/ec_thp.lef $views/ec_thp_ss.lib \
                $views/ec_thp_ff.lib $views/ec_thp.v $views/ec_thp_func.sdc] {
  if {![file exists $file]} {
    fail "no $file"
  }
}

# The bits of a bus, from a Liberty bus or a Verilog range
proc bits {name first last} {
  set names {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set index $first} {$index != $last + $step} {incr index $step} {
    lappend names "$name\[$index\]"
  }
  return $names
}

# pins of one view against those of the LEF
proc compare_pins {view pins lef} {
  foreach name [lsort -dictionary [dict keys $lef]] {
    if {![dict exists $pins $name]} {
      miss "$name is a pin of the LEF but not of the $view"
    } elseif {[dict get $pins $name] ni [list - [dict get $lef $name]]} {
      miss "$name is [dict get $pins $name] in the $view and [dict get $lef $name] in the LEF"
    }
  }
  foreach name [lsort -dictionary [dict keys $pins]] {
    if {![dict exists $lef $name]} {
      miss "$name is a pin of the $view but not of the LEF"
    }
  }
  puts "views: [dict size $pins] signal pins in the $view"
}

if {$step eq "pins"} {
  # LEF against the die
  read_db $::env(ODB)
  read_lef $views/ec_thp.lef
  set master [[ord::get_db] findMaster ec_thp]
  if {$master eq "NULL"} {
    fail "the LEF has no macro ec_thp"
  }
  set die [[ord::get_db_block] getDieArea]
  set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set size [format "%.3f by %.3f um" [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]]
  set die_size [format "%.3f by %.3f um" [expr {[$die dx] / $microns}] [expr {[$die dy] / $microns}]]
  puts "views: LEF SIZE $size, die of [file tail $::env(ODB)] $die_size"
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    miss "the LEF SIZE is $size and the die $die_size"
  }

  # LEF pins, supplies apart
  set lef {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      dict set lef [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set widths {}
  foreach name [lsort -dictionary [dict keys $lef]] {
    if {[regexp {^(.*)\[\d+\]$} $name -> bus]} {
      dict incr widths $bus
    }
  }
  puts "views: [dict size $lef] signal pins in the LEF, supplies [lsort $supplies]"
  puts "views: buses [join [lmap {bus width} $widths {format "%s\[%d\]" $bus $width}]]"

  # Liberty models
  # write_timing_model lists the supplies as plain inputs, so they are set aside as in the LEF.
  foreach corner {ss ff} {
    read_liberty $views/ec_thp_$corner.lib
    set pins {}
    set ports [[get_lib_cells ec_thp_$corner/ec_thp] liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set direction [get_property $port direction]
      if {[$port is_bus]} {
        regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> first last
        foreach bit [bits [get_name $port] $first $last] {
          dict set pins $bit $direction
        }
      } elseif {[get_name $port] ni $supplies} {
        dict set pins [get_name $port] $direction
      }
    }
    compare_pins "[string toupper $corner] Liberty" $pins $lef
  }

  # netlist
  set file [open $views/ec_thp.v]
  set text [read $file]
  close $file
  if {[regexp -all -line {^\s*module\s} $text] != 1 || ![regexp -line {^\s*module\s+ec_thp\s*\(} $text]} {
    fail "ec_thp.v does not hold the module ec_thp alone"
  }
  set pins {}
  set pattern {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;}
  foreach {line direction first last name} [regexp -all -line -inline $pattern $text] {
    if {$first eq ""} {
      dict set pins $name $direction
    } else {
      foreach bit [bits $name $first $last] {
        dict set pins $bit $direction
      }
    }
  }
  compare_pins netlist $pins $lef

  # GDS labels, which carry no direction
  set file [open $work/gds_pins]
  set labels [lassign [split [string trim [read $file]] \n] top]
  close $file
  if {$top ne "ec_thp"} {
    miss "the top cell of the GDS is $top"
  }
  set pins {}
  foreach name $labels {
    if {$name ni $supplies} {
      dict set pins $name -
    }
  }
  foreach name $supplies {
    if {$name ni $labels} {
      miss "the supply $name has no label in the GDS"
    }
  }
  compare_pins GDS $pins $lef

  if {$misses} {
    exit 1
  }
  puts "PASS views: LEF, SS and FF Liberty, netlist and GDS have the same [dict size $lef] signal pins, and the LEF is the size of the die"
  exit 0
}

# one corner a session
if {![info exists ::env(CORNER)]} {
  fail "CORNER is not set"
}
set corner $::env(CORNER)
switch -- $corner {
  slow { set lib_variable SLOW_LIB_FILES; set model_name ec_thp_ss; set side max; set check setup }
  fast { set lib_variable FAST_LIB_FILES; set model_name ec_thp_ff; set side min; set check hold }
  default { fail "unknown corner $corner" }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env($lib_variable) {
  read_liberty $lib
}

# Figures of every port arc in ps, keyed by port and data edge: the worst
# setup (max) or hold (min) slack from each input, and the latest (max) or
# earliest (min) arrival at each output. Both clocks rise at 0, so the
# arrival is the delay from the launching edge. Clock ports take no part.
proc port_timing {side} {
  set figures {}
  foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
      set slacks {}
      foreach end [find_timing_paths -${rf}_from $port -path_delay $side] {
        if {[$end is_check] || [$end is_path_delay]} {
          lappend slacks [sta::time_sta_ui [$end slack]]
        }
      }
      if {[llength $slacks]} {
        dict set figures [list [get_full_name $port] $rf] [tcl::mathfunc::min {*}$slacks]
      }
    }
  }
  foreach port [all_outputs] {
    foreach rf {rise fall} {
      set arrivals [lmap end [find_timing_paths -${rf}_to $port -path_delay $side] {
        sta::time_sta_ui [$end data_arrival_time]
      }]
      if {[llength $arrivals]} {
        dict set figures [list [get_full_name $port] $rf] [tcl::mathfunc::$side {*}$arrivals]
      }
    }
  }
  return $figures
}

if {$step eq "block"} {
  # the block as sign-off times it, in func
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc constraints/ec_thp.sdc
  set_propagated_clock [all_clocks]
  # The output loads of the SDC are timed only once the SPEF is read again.
  read_spef $::env(SPEF)

  # Port budgets count from a register clock pin near the mean arrival.
  # The model session adds its arrivals to the budgets.
  set references {}
  foreach clock [all_clocks] {
    lassign [at_mean_arrival $clock] - - - pin
    if {$pin ne ""} {
      dict set references [get_name $clock] max [get_property $pin arrival_max_rise]
      dict set references [get_name $clock] min [get_property $pin arrival_min_rise]
    }
  }

  set file [open $work/block_$corner.tcl w]
  puts $file [list set references $references]
  puts $file [list set block [port_timing $side]]
  close $file
  puts "views: block timed at the $corner corner"
  exit 0
}

if {$step ne "model"} {
  fail "unknown step $step"
}
if {![file exists $work/block_$corner.tcl]} {
  fail "no block timing at the $corner corner"
}
source $work/block_$corner.tcl

# the model in a wrapper of its own, supplies left open
read_lef $::env(TECH_LEF)
read_lef $views/ec_thp.lef
set supplies {}
foreach mterm [[[ord::get_db] findMaster ec_thp] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  }
}
read_liberty $views/$model_name.lib
set declarations {}
set connections {}
set ports [[get_lib_cells $model_name/ec_thp] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[get_name $port] in $supplies} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    regexp {\[\d+:\d+\]$} [$port bus_name] range
  }
  lappend declarations "  [get_property $port direction] $range [get_name $port];"
  lappend connections ".[get_name $port]([get_name $port])"
}
set file [open $work/wrapper_$corner.v w]
puts $file "module ec_thp_wrapper ([join [lmap pin $connections {regsub {^\.(\S+)\(.*} $pin {\1}}] {, }]);"
puts $file [join $declarations \n]
puts $file "  ec_thp block ([join $connections {, }]);"
puts $file "endmodule"
close $file
read_verilog $work/wrapper_$corner.v
link_design ec_thp_wrapper

# func constraints at the ports
# The wrapper reads the func SDC of the views without its lines on inner
# pins and cells (the handshake exceptions), which the model has no use for.
# A port delay there counts from a register clock pin inside the block, so
# its reference pin is dropped and the pin's arrival added to the delay, at
# the corner and side of the check.
set file [open $views/ec_thp_func.sdc]
set text [string map [list "\\\n" ""] [read $file]]
close $file
set kept {}
set dropped 0
set delay_pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
foreach line [split $text \n] {
  if {[regexp $delay_pattern $line -> direction delay clock options ports]} {
    set sides {max min}
    regexp -- {-(max|min)} $options -> sides
    regsub -all -- { -(max|min)} $options "" options
    foreach delay_side $sides {
      set shift [dict get $references $clock $delay_side]
      if {$direction eq "output"} {
        set shift [expr {-$shift}]
      }
      lappend kept "set_${direction}_delay [expr {$delay + $shift}] -clock \[get_clocks {$clock}\] -$delay_side$options $ports"
    }
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    fail "a port delay of ec_thp_func.sdc is not in the expected form: $line"
  } elseif {[regexp {get_pins|get_cells|^current_design} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set file [open $work/wrapper_$corner.sdc w]
puts $file [join $kept \n]
close $file
read_sdc $work/wrapper_$corner.sdc
puts "views: wrapper of $model_name.lib takes the func SDC of the views without $dropped lines on inner pins and cells"
set model [port_timing $side]

# model against block, arc by arc
# A top closed against these models keeps only the sign-off clock
# uncertainty, of which hold has 10 ps. So a model may be optimistic by at
# most half of that on any arc. A model more than 20 ps pessimistic also
# fails, since the top would then repair paths that meet in the block.
set tolerance 5.0
set pessimism_bound 20.0
if {![dict size $block]} {
  fail "no port figures of the block at the $corner corner"
}
if {![dict size $model]} {
  fail "no port figures with $model_name.lib at the $corner corner"
}
set outputs [lmap port [all_outputs] {get_full_name $port}]
set worst {}
foreach key [lsort -dictionary -index 0 [lsort -index 1 [dict keys $block]]] {
  lassign $key name rf
  set output [expr {$name in $outputs}]
  set arc [expr {$output ? "clk-to-output $rf $side" : "$check $rf"}]
  set block_figure [dict get $block $key]
  if {![dict exists $model $key]} {
    miss [format "%s %s at the %s corner: block %.1f ps, no arc in %s.lib" $name $arc $corner $block_figure $model_name]
    continue
  }
  set model_figure [dict get $model $key]
  # how much better the model is for the top than the block
  if {!$output} {
    set optimism [expr {$model_figure - $block_figure}]
  } elseif {$side eq "max"} {
    set optimism [expr {$block_figure - $model_figure}]
  } else {
    set optimism [expr {$model_figure - $block_figure}]
  }
  set line [format "%s %s at the %s corner: block %.1f ps, %s.lib %.1f ps" \
    $name $arc $corner $block_figure $model_name $model_figure]
  if {$optimism > $tolerance} {
    miss [format "%s, %.1f ps optimistic (%.0f ps allowed)" $line $optimism $tolerance]
  } elseif {-$optimism > $pessimism_bound} {
    miss [format "%s, %.1f ps pessimistic (%.0f ps allowed)" $line [expr {-$optimism}] $pessimism_bound]
  } elseif {-$optimism > $tolerance} {
    puts [format "views: %s, %.1f ps pessimistic" $line [expr {-$optimism}]]
  }
  set kind [expr {$output ? "clk-to-output" : $check}]
  if {![dict exists $worst $kind]} {
    dict set worst $kind [list $optimism $key $optimism $key 0]
  }
  lassign [dict get $worst $kind] most most_key least least_key count
  if {$optimism > $most} {
    lassign [list $optimism $key] most most_key
  }
  if {$optimism < $least} {
    lassign [list $optimism $key] least least_key
  }
  dict set worst $kind [list $most $most_key $least $least_key [incr count]]
}
foreach key [dict keys $model] {
  if {![dict exists $block $key]} {
    miss [format "%s %s %s at the %s corner: %s.lib %.1f ps, no path in the block" \
      [lindex $key 0] $check [lindex $key 1] $corner $model_name [dict get $model $key]]
  }
}

# range of each kind, negative where the model is pessimistic
dict for {kind figures} $worst {
  lassign $figures most most_key least least_key count
  puts [format "views: %d %s arcs at the %s corner, model optimistic by %.1f ps (%s) to %.1f ps (%s)" \
    $count $kind $corner $least [join $least_key] $most [join $most_key]]
}
if {$misses} {
  exit 1
}
puts "PASS views: every arc of $model_name.lib is within $tolerance ps of the block on the optimistic side and $pessimism_bound ps on the pessimistic side"
