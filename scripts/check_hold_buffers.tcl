# Hold buffers on the routed block
# openroad -exit -no_init scripts/check_hold_buffers.tcl, with ODB set (HOLD_BUFFER_MAX overrides 2500)

source [file join [file dirname [info script]] pending.tcl]
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL hold buffers: no database (set ODB)"
  exit 1
}
set limit 2500
if {[info exists ::env(HOLD_BUFFER_MAX)]} {
  set limit $::env(HOLD_BUFFER_MAX)
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
puts "hold buffers: read $::env(ODB)"

# The resizer names its hold buffers holdN, the routed ECO
# eco_hold_buffer_N and the functional ECO of release 1.2
# eco_clip_hold_buffer_N. A cell under any of these names that is no buffer
# means the rule no longer holds, so the count would be wrong.
set counts [dict create]
set strangers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(hold|eco_hold_buffer_|eco_clip_hold_buffer_)\d+$} $name -> kind]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(BUF|HB)} $master]} {
    lappend strangers "$name ($master)"
    continue
  }
  dict incr counts $master
}
if {[llength $strangers]} {
  puts "FAIL hold buffers: [llength $strangers] cells named as hold buffers are no buffers, such as [lindex $strangers 0]"
  exit 1
}

set total 0
set area 0.0
set microns [[$db getTech] getDbUnitsPerMicron]
foreach master [lsort [dict keys $counts]] {
  set count [dict get $counts $master]
  set cell [$db findMaster $master]
  set cell_area [expr {double([$cell getWidth]) * [$cell getHeight] / $microns / $microns}]
  puts [format "hold buffers: %6d %s" $count $master]
  incr total $count
  set area [expr {$area + $count * $cell_area}]
}
puts [format "hold buffers: %d in all, %.1f um2" $total $area]
target_verdict "hold buffers" hold_buffers [expr {$total <= $limit}] "$total hold buffers, limit $limit"
