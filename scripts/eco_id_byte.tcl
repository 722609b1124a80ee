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

source [file join [file dirname [info script]] eco_id_swap.tcl]

global_route -start_incremental
set changed [id_swap $block $byte]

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
