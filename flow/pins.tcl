# Pin placement

# Data enters and leaves on the west and east edges, the bus on the north
# edge above the register file, and clock, reset and test pins at the
# southwest corner. Pins are spread evenly over their stretch of edge, buses
# in bit order, and stay fixed for the rest of the flow.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# The AHB pins stay east of the SRAM band and the test pins west of it.
# floorplan.tcl derives the band from the same share of the core.
set band_left [expr {$core_left + $core_width * (1 - $::env(SRAM_BAND_SHARE)) / 2}]
set band_right [expr {$core_left + $core_width * (1 + $::env(SRAM_BAND_SHARE)) / 2}]

# $edge is west, east, north or south; $low and $high bound the stretch in um
proc spread_pins {edge low high patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if {![llength $matched]} {
      utl::error FLW 111 "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  set die [[ord::get_db_block] getDieArea]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  set step [expr {($high - $low) / max(1, [llength $names] - 1)}]
  set position $low
  foreach name $names {
    switch $edge {
      west {place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.2 0.024} -force_to_die_boundary}
      east {place_pin -pin_name $name -layer M4 -location [list $right $position] -pin_size {0.2 0.024} -force_to_die_boundary}
      north {place_pin -pin_name $name -layer M5 -location [list $position $top] -pin_size {0.024 0.2} -force_to_die_boundary}
      south {place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.2} -force_to_die_boundary}
    }
    set position [expr {$position + $step}]
  }
}

# west: PCS symbols in, precoded samples out
spread_pins west [expr {0.30 * $die_height}] [expr {0.70 * $die_height}] \
  {dac_sample* dac_valid pcs_valid pcs_sym*}

# east: ADC samples in, FFE samples out, slicer errors back in
spread_pins east [expr {0.15 * $die_height}] [expr {0.85 * $die_height}] \
  {adc_sample* adc_valid ffe_valid ffe_sample* err_valid err_sample*}

# north: AHB-Lite above the register file
spread_pins north [expr {$band_right + 2.0}] [expr {$die_width - 3.0}] \
  {hclk hresetn hsel hready htrans* hwrite hsize* haddr* hwdata* hrdata* hreadyout hresp}

# southwest corner: clock first, then reset and test
spread_pins south 3.0 [expr {$band_left - 3.0}] \
  {clk rst_n test_mode scan_en scan_in* scan_out*}
