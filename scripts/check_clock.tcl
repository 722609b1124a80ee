# clk insertion delay, skew and clock-pin slew at one corner, after the clock tree
# openroad -exit -no_init scripts/check_clock.tcl, with the flow variables in
# the environment, ODB and CORNER (slow, fast or typical) set, and SPEF if extracted

proc fail {message} {
  puts "FAIL clock: $message"
  exit 1
}

foreach name {ODB CORNER SDC_FILE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
# The flow has no typical corner, so its Liberty is the platform's TT list
# and the SRAM view, which is typical only.
switch -- $corner {
  slow { set lib_variable SLOW_LIB_FILES }
  fast { set lib_variable FAST_LIB_FILES }
  typical {
    set lib_variable TYPICAL_LIB_FILES
    if {[info exists ::env(TC_NLDM_LIB_FILES)] && [info exists ::env(ADDITIONAL_LIBS)]} {
      set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
    }
  }
  default { fail "unknown corner $corner" }
}
if {![info exists ::env($lib_variable)]} {
  fail "$lib_variable is not set"
}
set max_insertion 350.0
set max_skew 80.0
set max_pin_slew 60.0
if {[info exists ::env(CLOCK_MAX_INSERTION_PS)]} {
  set max_insertion $::env(CLOCK_MAX_INSERTION_PS)
}
if {[info exists ::env(CLOCK_MAX_SKEW_PS)]} {
  set max_skew $::env(CLOCK_MAX_SKEW_PS)
}

# design at one corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env($lib_variable) {
  if {![file exists $lib]} {
    fail "no Liberty $lib"
  }
  read_liberty $lib
}
if {![file exists $::env(ODB)]} {
  fail "no database $::env(ODB)"
}
read_db $::env(ODB)
puts "clock: read $::env(ODB) at the $corner corner"

# The SDC picks its constraints by mode, and func holds scan_en and
# test_mode low so that the clock gates pass the clock.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
# Tree delays are judged without the OCV derates of the SDC.
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "no SPEF $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  puts "clock: parasitics from $::env(SPEF)"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "clock: parasitics estimated from placement"
}

# sinks: register clock pins and SRAM clock pins on clk
# all_registers takes one clock pin of each SRAM, so the SRAMs' pins are
# added by name, both wclk and rclk.
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set sram_pins 0
set sram_names {}
foreach inst [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  foreach pin [get_pins -of_objects $inst -filter "is_clock == 1"] {
    dict set sinks [get_full_name $pin] $pin
    lappend sram_names [get_full_name $pin]
    incr sram_pins
  }
}
set registers [expr {[dict size $sinks] - $sram_pins}]
puts "clock: $registers register clock pins and $sram_pins SRAM clock pins on clk"
if {$registers <= 0} {
  fail "no register is clocked by clk"
}
if {$sram_pins != 16} {
  fail "$sram_pins SRAM clock pins found, 16 expected"
}

# latency of each sink, the late arrival of the rising edge
sta::find_timing
set latest ""
set earliest ""
set unclocked {}
set sram_latencies {}
foreach name [dict keys $sinks] {
  set pin [dict get $sinks $name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    lappend unclocked $name
    continue
  }
  set latency [sta::time_sta_ui [$path arrival]]
  if {$name in $sram_names} {
    lappend sram_latencies $latency
  }
  if {$latest eq "" || $latency > [lindex $latest 0]} {
    set latest [list $latency $name]
  }
  if {$earliest eq "" || $latency < [lindex $earliest 0]} {
    set earliest [list $latency $name]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks have no clk arrival, such as [lindex $unclocked 0]"
}

lassign $latest insertion latest_pin
lassign $earliest shortest earliest_pin
set skew [expr {$insertion - $shortest}]
puts [format "clock: latest %.1f ps at %s" $insertion $latest_pin]
puts [format "clock: earliest %.1f ps at %s" $shortest $earliest_pin]
set sram_latencies [lsort -real $sram_latencies]
puts [format "clock: SRAM clock pins from %.1f to %.1f ps" [lindex $sram_latencies 0] [lindex $sram_latencies end]]

set misses 0
if {$insertion > $max_insertion} {
  puts [format "FAIL clock: %s insertion delay %.1f ps, limit %s ps" $corner $insertion $max_insertion]
  incr misses
}
if {$skew > $max_skew} {
  puts [format "FAIL clock: %s skew %.1f ps, limit %s ps" $corner $skew $max_skew]
  incr misses
}
# Clock-pin slew is limited at TT, and it is only printed at the other
# corners. The SRAM pins are included, since sign-off's slew check leaves
# macro pins out.
set slowest ""
foreach name [dict keys $sinks] {
  set pin [dict get $sinks $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slowest eq "" || $slew > [lindex $slowest 0]} {
    set slowest [list $slew $name]
  }
}
set sram_slews [lsort -real [lmap name $sram_names {
  expr {max([get_property [dict get $sinks $name] slew_max_rise], [get_property [dict get $sinks $name] slew_max_fall])}
}]]
puts [format "clock: slowest clock-pin edge %.1f ps at %s, SRAM clock pins %.1f to %.1f ps" \
  {*}$slowest [lindex $sram_slews 0] [lindex $sram_slews end]]
if {$corner eq "typical" && [lindex $slowest 0] > $max_pin_slew} {
  puts [format "FAIL clock: typical clock-pin slew %.1f ps at %s, limit %s ps" {*}$slowest $max_pin_slew]
  incr misses
}
if {$misses} {
  exit 1
}
puts [format "PASS clock: %s insertion delay %.1f ps (limit %s), skew %.1f ps (limit %s), clock-pin slew %.1f ps" \
  $corner $insertion $max_insertion $skew $max_skew [lindex $slowest 0]]
