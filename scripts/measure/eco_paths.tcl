# Worst setup and hold through each net that an ECO changed, at one corner
# and mode, on the layout, SPEF and Liberty copies of one sign-off run
#   SIGNOFF_DIR=<signoff run folder> NETS=<net list> CORNER=SS|FF MODE=func|shift
#   OUT=<report> [SDC_FILE=<sdc>] openroad -no_splash -no_init -threads 1 -exit scripts/measure/eco_paths.tcl
# A net that the layout lacks, or with no timed path, is written as such.

set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc_file [file normalize [file join [file dirname [info script]] .. .. constraints ec_thp.sdc]]
if {[info exists ::env(SDC_FILE)]} { set sdc_file [file normalize $::env(SDC_FILE)] }
set roles {SS slow FF fast}
if {![dict exists $roles $corner]} { error "corner $corner: SS or FF" }

# libraries, as sign-off reads them (its SEQ copies)
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_libs $signoff_dir/liberty$kit_libs
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $kit_libs/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $kit_libs/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $kit_libs/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $seq_libs/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  lappend libs $kit_libs/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
lappend libs $kit_libs/fakeregfile_64x64.lib
set odb_file $signoff_dir/layout/final.odb
set spef_file $signoff_dir/parasitics/$corner.spef
foreach file [concat $libs $odb_file $spef_file $sdc_file $::env(NETS)] {
  if {![file readable $file]} { error "cannot read $file" }
}

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb_file
read_spef $spef_file

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get $roles $corner]
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $spef_file

# one line a net: its driver, the worst setup and hold path through it
set block [ord::get_db_block]
set out [open $::env(OUT) w]
puts $out [format "%-44s %-40s %10s %10s  %s" net driver setup_ns hold_ns "hold endpoint"]
set file [open $::env(NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out [format "%-44s %s" $name "not in this layout"]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    puts $out [format "%-44s %s" $name "no driver (tie output without loads)"]
    continue
  }
  set pin [get_pins -quiet $driver]
  set slacks {}
  set end ""
  foreach kind {max min} {
    set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      lappend slacks [format %.4f [expr {[$path slack] * 1e9}]]
      if {$kind eq "min"} { set end [get_full_name [[$path path] pin]] }
    } else {
      lappend slacks "none"
    }
  }
  puts $out [format "%-44s %-40s %10s %10s  %s" $name $driver {*}$slacks $end]
}
close $file
close $out
