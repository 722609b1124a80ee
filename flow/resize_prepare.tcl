# Scan chains, ID ties and spare cells after global placement

# The chains are stitched first, so that they hold only functional flops.
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# ID tie pairs
# The open cell of each pair has no load, so global placement leaves it
# anywhere. It goes beside its partner, so that a metal change to the bit
# needs a short wire, and both are fixed once detailed placement has made
# them legal.
set block [ord::get_db_block]
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst [format {u_ahb_regs.g_id\[%d\].u_id_tie.u_high} $bit]]
  set low [$block findInst [format {u_ahb_regs.g_id\[%d\].u_id_tie.u_low} $bit]]
  if {[[$high findITerm H] getNet] ne "NULL" && [llength [[[$high findITerm H] getNet] getITerms]] > 1} {
    lassign [list $high $low] used open
  } else {
    lassign [list $low $high] used open
  }
  lassign [$used getLocation] x y
  $open setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $open setPlacementStatus PLACED
}

source $::env(FLOW_SCRIPTS)/spares.tcl

# the spares as placed, for the spare check
write_db $::env(RESULTS_DIR)/3_4_spares.odb
