# Metal-only ECO, netlist part: spare cells and the ID's tie pairs are
# rewired on a copy of the routed block, and every net whose pins changed
# loses its wires, to be routed again by scripts/eco_route.py.
# openroad -exit -no_init scripts/eco_spares.tcl, with ECO_IN, ECO_OUT,
# ECO_TABLE (instance, pin, net), ECO_REROUTE (nets routed again beside the
# change), ID_PACKAGE, ECO_NETS and USED_SPARES (lists written here)

read_db $::env(ECO_IN)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_id_swap.tcl]

proc held_off {object} {
  global held
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

set held {}
set changed {}
set used [dict create]
set use ""
set rows 0
set table [open $::env(ECO_TABLE)]
while {[gets $table line] >= 0} {
  if {[regexp {^#\s*(.*)$} $line -> comment]} {
    set use $comment
    continue
  }
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO table: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO table: $inst_name has no pin $pin"
  }
  held_off $inst
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    held_off $old
    lappend changed $old
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "ECO table: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }
  held_off $net
  $iterm connect $net
  lappend changed $net
  if {[string match spare_* $inst_name] && ![dict exists $used $inst_name]} {
    dict set used $inst_name $use
  }
  incr rows
}
close $table
foreach object $held {
  $object setDoNotTouch 1
}
utl::info FLW 411 "ECO table: $rows connections on [dict size $used] spare cells"

# the ID's low byte, as the patched package gives it
set file [open $::env(ID_PACKAGE)]
set text [read $file]
close $file
if {![regexp {ID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+);} $text -> value]} {
  error "no ID_VALUE in $::env(ID_PACKAGE)"
}
scan [string map {_ {}} $value] %x id_value
set byte [expr {$id_value & 0xff}]
lappend changed {*}[id_swap $block $byte]

# nets beside the change that are routed again with it
set reroute [open $::env(ECO_REROUTE)]
while {[gets $reroute line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set name [lindex [split $line "\t"] 0]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute list: no net $name"
  }
  lappend changed $net
}
close $reroute

# The nets that changed lose their wires. A tie output left with no load
# keeps its net, which then has nothing to route.
set names [dict create]
foreach net $changed {
  dict set names [$net getName] $net
}
set out [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $names]] {
  set net [dict get $names $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    utl::info FLW 412 "net $name has fewer than two pins after the ECO"
  }
  puts $out $name
}
close $out
utl::info FLW 413 "[dict size $names] nets to route again"

set out [open $::env(USED_SPARES) w]
puts $out "cell\tuse"
dict for {name use} $used {
  puts $out "$name\t$use"
}
close $out

write_db $::env(ECO_OUT)
