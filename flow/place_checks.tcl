# global placement: port buffers and checks

# Port buffers come after the grid, so their supply pins are joined here.
global_connect

# port buffers beside their pins
# Global placement pulls each port buffer toward its logic and leaves a long
# wire at the port, which only flat timing at the top would see. Each buffer
# is moved to the core edge beside its pin, so that the wire lies inside the
# block, where repair and the timing models both see it. Legalisation follows
# in detailed placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [lindex $buffers 0]
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  incr moved
}
utl::info FLW 241 "$moved port buffers moved beside their pins"

source $::env(FLOW_SCRIPTS)/flow_checks.tcl
check_sdc_matches
check_constraints
check_macros
check_supplies
