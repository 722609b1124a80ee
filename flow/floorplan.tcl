# SRAM placement

# The history keeps four copies of the precoded stream, each in an even and an
# odd SRAM. The copies stand upright in a band across the middle of the core,
# two against the north edge and two against the south edge, between the
# precoder and head line in the west and the output stage in the east.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams [$inst getName]
  }
}
if {[llength $srams] != 8} {
  utl::error FLW 101 "expected 8 instances of fakeregfile_64x64, found [llength $srams]"
}
set master [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# group the SRAMs by copy: the wrapper's parent names the copy
set copies [dict create]
foreach name [lsort $srams] {
  regexp {^(.*)[./][^./]+[./][^./]+$} $name -> copy
  dict lappend copies $copy $name
}
if {[dict size $copies] != 4} {
  utl::error FLW 102 "expected 4 copies of two SRAMs, found [dict keys $copies]"
}

# band and copy widths
# A copy is two SRAMs facing each other across the channel that holds its
# write register and window aligner. Two copies side by side fill the band,
# with the gap between them in the middle.
set channel $::env(SRAM_CHANNEL)
set copy_width [expr {2 * $sram_width + $channel}]
set band_width [expr {$::env(SRAM_BAND_SHARE) * $core_width}]
set band_left [expr {$core_left + ($core_width - $band_width) / 2}]
set band_right [expr {$band_left + $band_width}]
set gap [expr {$band_width - 2 * $copy_width}]
if {$gap < 4.0} {
  utl::error FLW 103 [format "SRAM band of %.1f um leaves %.1f um between copies, 4 um needed" $band_width $gap]
}
utl::info FLW 104 [format "SRAM band x %.2f to %.2f um, copies %.2f um wide, %.2f um apart" \
  $band_left $band_right $copy_width $gap]

# place_macro moves each SRAM to put its pins on the M4 tracks. Where that
# pushes it over the core edge, it goes one M4 pitch (48 nm) further in,
# which keeps the pins on track.
proc place_sram {name x y orient inward} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set core [$block getCoreArea]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    lassign [$inst getLocation] x_dbu y_dbu
    $inst setPlacementStatus PLACED
    $inst setLocation $x_dbu [expr {$y_dbu + 48 * $inward}]
    $inst setPlacementStatus FIRM
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    utl::error FLW 105 "$name does not fit inside the core edge"
  }
}

# Both pin edges of a copy open onto its channel, so the west SRAM is
# mirrored. The south copies are also flipped upside down, which puts the
# read data pins of every SRAM on the side towards the centre of the core.
set slots [list \
  [list $band_left north] \
  [list [expr {$band_right - $copy_width}] north] \
  [list $band_left south] \
  [list [expr {$band_right - $copy_width}] south]]
foreach copy [dict keys $copies] slot $slots {
  lassign $slot x side
  lassign [dict get $copies $copy] west east
  if {$side eq "north"} {
    set y [expr {$core_top - $sram_height}]
    set inward -1
    set west_orient MY
    set east_orient R0
  } else {
    set y $core_bottom
    set inward 1
    set west_orient R180
    set east_orient MX
  }
  place_sram $west $x $y $west_orient $inward
  place_sram $east [expr {$x + $sram_width + $channel}] $y $east_orient $inward
}

# channels between copies
# The placer would fill the gap between two copies with logic, and its mouth
# then overflows in global routing. Soft blockages keep logic out and still
# take repair buffers.
set mouth 2.0
set gap_left [expr {$band_left + $copy_width}]
set gap_right [expr {$band_right - $copy_width}]
foreach {low high} [list \
  [expr {$core_top - $sram_height - $mouth}] $core_top \
  $core_bottom [expr {$core_bottom + $sram_height + $mouth}]] {
  set blockage [odb::dbBlockage_create $block \
    [expr {round($gap_left * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($gap_right * $dbu)}] [expr {round($high * $dbu)}]]
  $blockage setSoft
}
