# SLVT share of the standard cells on one database
# openroad -exit -no_init scripts/check_slvt.tcl, with ODB set (SLVT_MAX_PCT overrides 10)

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL slvt: no database (set ODB)"
  exit 1
}
# Release 1.1 holds SLVT to 10% of the cells, well inside the 28% of the
# specification, and a miss of its own target may stand in signoff/pending
# under slvt_share. The specification's 28% stays a hard limit.
source [file join [file dirname [info script]] pending.tcl]
set limit 10.0
set spec_limit 28.0
if {[info exists ::env(SLVT_MAX_PCT)]} {
  set limit $::env(SLVT_MAX_PCT)
}

set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
puts "slvt: read $::env(ODB)"

# count by flavour
# Fill and decaps (CORE_SPACER), well taps and end caps are physical only and
# stay out of the count, as do the SRAMs. Tie cells count.
set skipped_types {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts [dict create L 0 R 0 SL 0]
set skipped [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in $skipped_types || ![string match CORE* $type]} {
    dict incr skipped $type
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown [$master getName]
  }
}

foreach {type count} $skipped {
  puts "slvt: left out $count cells of type $type"
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts "slvt: counted $total cells: LVT [dict get $counts L], RVT [dict get $counts R], SLVT [dict get $counts SL]"
if {[llength $unknown]} {
  puts "FAIL slvt: [llength $unknown] cells of no ASAP7 flavour, such as [lindex $unknown 0]"
  exit 1
}
if {$total == 0} {
  puts "FAIL slvt: no standard cells counted"
  exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > $spec_limit} {
  puts [format "FAIL slvt: SLVT share %.2f%%, over the specification's %s%%" $share $spec_limit]
  exit 1
}
target_verdict slvt slvt_share [expr {$share <= $limit}] [format "SLVT share %.2f%%, limit %s%%" $share $limit]
