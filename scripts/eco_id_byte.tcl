# Metal-only change of the ID's low byte on a routed block
# openroad -exit -no_init scripts/eco_id_byte.tcl, with the flow variables in
# the environment and ID_BYTE (the new low byte, 0x04 say), ECO_IN and ECO_OUT
# (databases). Every bit whose value changes takes the other cell of its tie
# pair. No cell is added or moved, and only the nets of the changed bits are
# routed again.

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
scan $::env(ID_BYTE) %i byte

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output pin"
}

global_route -start_incremental

set changed {}
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst [format {u_ahb_regs.g_id\[%d\].u_id_tie.u_high} $bit]]
  set low [$block findInst [format {u_ahb_regs.g_id\[%d\].u_id_tie.u_low} $bit]]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "no tie pair for ID bit $bit"
  }
  set high_net [[tie_output $high] getNet]
  set reads_high [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1}]
  if {$reads_high == (($byte >> $bit) & 1)} {
    continue
  }
  if {$reads_high} {
    lassign [list $high $low] from to
  } else {
    lassign [list $low $high] from to
  }

  # odb refuses to rewire held cells and nets, so the holds are lifted for
  # the edit and set again after it
  set from_net [[tie_output $from] getNet]
  set to_net [[tie_output $to] getNet]
  if {$to_net eq "NULL"} {
    set to_net [odb::dbNet_create $block "[$to getName]_id"]
    [tie_output $to] connect $to_net
  }
  foreach object [list $from $to $from_net $to_net] {
    $object setDoNotTouch 0
  }
  set moved 0
  foreach iterm [$from_net getITerms] {
    if {[$iterm getInst] ne $from} {
      $iterm disconnect
      $iterm connect $to_net
      incr moved
    }
  }
  foreach object [list $from $to $to_net] {
    $object setDoNotTouch 1
  }
  lappend changed $from_net $to_net
  utl::info FLW 401 "ID bit $bit: $moved loads from [$from getName] to [$to getName]"
}

if {![llength $changed]} {
  utl::info FLW 402 [format "the ID's low byte is already 0x%02X" $byte]
  write_db $::env(ECO_OUT)
  exit
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_id_byte_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if {![design_is_routed]} {
  design_is_routed -verbose
  error "the ID change left unrouted nets"
}
write_db $::env(ECO_OUT)
utl::info FLW 403 [format "ID low byte now 0x%02X, %d nets routed again" $byte [llength $changed]]
