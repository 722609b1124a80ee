# Floorplan preparation

# ID tie cells
# The floorplan step removes cells that drive nothing and gives every tie
# load a tie cell of its own, which would take away half of each ID pair and
# rename the rest. The pairs stay as synthesis named them, so that a metal
# change can find them by name.
set id_ties 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match {*.u_id_tie.u_*} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr id_ties
  }
}
if {$id_ties != 16} {
  utl::error FLW 241 "$id_ties ID tie cells found, not 16"
}

source $::env(FLOW_SCRIPTS)/scan_swap.tcl
