# Signal routing stays on M1 to M7 of a routed database
# openroad -exit -no_init scripts/check_layers.tcl, with ODB set

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL layers: no database (set ODB)"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(ODB)
set block [[$db getChip] getBlock]
set top_layer M7
set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
puts "layers: read $::env(ODB)"

proc report_miss {net what} {
  global misses
  dict incr misses $net
  if {[dict get $misses $net] <= 3} {
    puts "  [$net getName]: $what"
  }
}

# routed wires and vias of every signal net
set misses [dict create]
set points [dict create]
set vias_up_to [dict create]
set routed 0
set checked 0
set end $odb::dbWireDecoder_END_DECODE
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr checked
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin $wire
  while {[set op [$decoder next]] != $end} {
    set layer [$decoder getLayer]
    if {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      set via_top [$via getTopLayer]
      dict incr vias_up_to [$via_top getName]
      if {[$via_top getRoutingLevel] > $top_level} {
        report_miss $net "via [$via getName] up to [$via_top getName]"
      }
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_RECT} {
      dict incr points [$layer getName]
      if {[$layer getRoutingLevel] > $top_level} {
        report_miss $net "wire on [$layer getName]"
      }
    }
  }
}

# special wires on signal nets
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        report_miss $net "special wire on [$layer getName]"
      }
    }
  }
}

foreach layer [lsort [dict keys $points]] {
  puts "layers: $layer has [dict get $points $layer] wire points"
}
foreach layer [lsort [dict keys $vias_up_to]] {
  puts "layers: [dict get $vias_up_to $layer] vias up to $layer"
}
puts "layers: $routed of $checked signal nets have routing"
if {$routed == 0} {
  puts "FAIL layers: no signal net is routed"
  exit 1
}
if {[dict size $misses]} {
  puts "FAIL layers: [dict size $misses] signal nets reach above $top_layer"
  exit 1
}
puts "PASS layers: every signal wire and via is on $top_layer or below"
