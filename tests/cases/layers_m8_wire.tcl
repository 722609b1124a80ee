# Tiny database with one signal net routed up to M8, for check_layers.tcl
# openroad -exit -no_init tests/cases/layers_m8_wire.tcl, writes $OUT (default /tmp/layers_m8_wire.odb)

set out /tmp/layers_m8_wire.odb
if {[info exists ::env(OUT)]} {
  set out $::env(OUT)
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] layers_case]
$block setDieArea [odb::Rect x 0 0 40000 40000]

proc route {block name points} {
  set tech [[$block getDataBase] getTech]
  set net [odb::dbNet_create $block $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer [lindex $points 0]] ROUTED
  foreach step [lrange $points 1 end] {
    if {[llength $step] == 1} {
      $encoder addTechVia [$tech findVia $step]
    } else {
      $encoder addPoint {*}$step
    }
  }
  $encoder end
}

# legal: M2 and M3
route $block kept {M2 {1000 2000} {9000 2000} VIA23 {9000 12000}}

# the miss: M7 up to M8
route $block lifted {M7 {1000 20000} {9000 20000} VIA78 {9000 30000}}

# supply on M8 is allowed
set vdd [odb::dbNet_create $block VDD]
$vdd setSigType POWER
$vdd setSpecial
odb::dbSBox_create [odb::dbSWire_create $vdd ROUTED] [$tech findLayer M8] 0 36000 40000 37000 STRIPE

odb::write_db $db $out
puts "wrote $out"
