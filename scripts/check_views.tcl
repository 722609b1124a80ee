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

# Worst slack of the paths from each input or to each output at one side
# (max or min), and the latest arrival at each output. Both clocks rise at
# 0, so the arrival is the delay from the launching edge. Clock ports take
# no part, and a port with no path gets empty figures.
proc port_timing {side} {
  set figures {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks [lmap end [find_timing_paths $from $port -path_delay $side] {
      sta::time_sta_ui [$end slack]
    }]
    set arrivals {}
    if {$from eq "-to"} {
      set arrivals [lmap end [find_timing_paths -to $port -path_delay max] {
        sta::time_sta_ui [$end data_arrival_time]
      }]
    }
    dict set figures [get_full_name $port] [list \
      [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}] \
      [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : ""}]]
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

# model against block, port by port
# The model keeps one clk-to-output figure for each output, the latest, so
# it is compared with the block's latest arrival at both corners. Its load
# tables are interpolated and the wrapper derates each arc whole. An output
# whose last wire is long also loses the wire's resistive shielding in the
# tables: dac_sample[6], with 38 ps of wire after its port buffer at FF,
# came out 13 ps (4.2%) early in the model. So 5% of the block's figure
# (10 ps at the least) is allowed.
set tolerance_share 0.05
set tolerance_floor 10.0
set rows {}
foreach name [lsort -dictionary [dict keys $block]] {
  lassign [dict get $block $name] block_slack block_arrival
  if {![dict exists $model $name]} {
    miss "$name is a port of the block but not of $model_name.lib"
    continue
  }
  lassign [dict get $model $name] model_slack model_arrival
  if {$block_slack ne "" && $model_slack eq ""} {
    miss "$name has a $check path in the block ([format %.1f $block_slack] ps) and no arc in $model_name.lib"
  } elseif {$block_slack eq "" && $model_slack ne ""} {
    miss "$name has a $check arc in $model_name.lib ([format %.1f $model_slack] ps) and no path in the block"
  } elseif {$block_slack ne "" && ($block_slack < 0) != ($model_slack < 0)} {
    miss [format "%s %s slack is %.1f ps in the block and %.1f ps with %s.lib" $name $check $block_slack $model_slack $model_name]
  }
  if {$block_arrival ne "" && $model_arrival ne ""} {
    set tolerance [expr {max($tolerance_floor, $tolerance_share * $block_arrival)}]
    if {abs($model_arrival - $block_arrival) > $tolerance} {
      miss [format "%s clk-to-output is %.1f ps in the block and %.1f ps with %s.lib, %.1f ps allowed" \
        $name $block_arrival $model_arrival $model_name $tolerance]
    }
  }
  dict lappend rows [regsub {\[\d+\]$} $name ""] [list $block_slack $model_slack $block_arrival $model_arrival]
}
foreach name [lsort -dictionary [dict keys $model]] {
  if {![dict exists $block $name]} {
    miss "$name is a port of $model_name.lib but not of the block"
  }
}

# one row a port: the worst slack of its bits, and the bit whose clk-to-output differs most
proc lowest {values} {
  set values [lsearch -all -inline -not $values ""]
  expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "-"}
}
puts "views: $check slack and clk-to-output at the $corner corner (ps), block against $model_name.lib"
puts [format "views:   %-12s %9s %9s %9s %9s" port block model block model]
dict for {port bits} $rows {
  set arrivals {- -}
  set largest -1
  foreach bit $bits {
    lassign $bit - - block_arrival model_arrival
    if {$block_arrival ne "" && $model_arrival ne "" && abs($model_arrival - $block_arrival) > $largest} {
      set largest [expr {abs($model_arrival - $block_arrival)}]
      set arrivals [list [format %.1f $block_arrival] [format %.1f $model_arrival]]
    }
  }
  puts [format "views:   %-12s %9s %9s %9s %9s" $port \
    [lowest [lmap bit $bits {lindex $bit 0}]] [lowest [lmap bit $bits {lindex $bit 1}]] {*}$arrivals]
}
if {$misses} {
  exit 1
}
puts "PASS views: $model_name.lib agrees with the block on the sign of $check slack at every port, and on clk-to-output within [expr {round($tolerance_share * 100)}]% or [format %.0f $tolerance_floor] ps"
