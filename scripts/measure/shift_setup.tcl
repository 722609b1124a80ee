# Shift-mode setup at SS on the layout, SPEF and Liberty copies of one sign-off run
#   SIGNOFF_DIR=<signoff run folder> OUT_DIR=<reports> [SDC_FILE=<sdc>] openroad -no_splash -no_init -threads 1 -exit scripts/measure/shift_setup.tcl

set signoff_dir [file normalize $::env(SIGNOFF_DIR)]
set out_dir [file normalize $::env(OUT_DIR)]
set sdc_file [file normalize [file join [file dirname [info script]] .. .. constraints ec_thp.sdc]]
if {[info exists ::env(SDC_FILE)]} { set sdc_file [file normalize $::env(SDC_FILE)] }
file mkdir $out_dir

# libraries, as sign-off reads them
# Sign-off times the SEQ libraries from its own copies, whose clock-gate
# arcs have no `when`. We take those copies and stop if they are missing.
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set seq_libs $signoff_dir/liberty$kit_libs
set libs {}
foreach vt {RVT LVT SLVT} {
  lappend libs $kit_libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $kit_libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $kit_libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $seq_libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libs $kit_libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $kit_libs/fakeregfile_64x64.lib
set odb_file $signoff_dir/layout/final.odb
set spef_file $signoff_dir/parasitics/SS.spef
foreach file [concat $libs $odb_file $spef_file $sdc_file] {
  if {![file readable $file]} { error "cannot read $file" }
}

suppress_message STA 1212
foreach lib $libs { read_liberty $lib }
read_db $odb_file
read_spef $spef_file

# constraints, shift mode
# The SDC asks for the mean clock arrival at the registers, so the
# parasitics are read first and clock_tree_built makes the clocks propagated.
set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Sign-off reads the SPEF again here, because a net reduced for the arrival
# query above would otherwise keep its old load.
read_spef $spef_file

# reports
set_cmd_units -time ns -capacitance fF -resistance kohm
report_worst_slack -max -digits 4 > $out_dir/worst.rpt
report_clock_properties >> $out_dir/worst.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out_dir/setup.rpt
report_checks -path_delay max -group_path_count 40 -format end -digits 4 > $out_dir/setup_ends.rpt

# scan shift paths
set scan_inputs [get_pins -hierarchical */SI]
report_checks -path_delay max -to $scan_inputs -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 4 > $out_dir/scan_shift.rpt
report_checks -path_delay max -to $scan_inputs -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 4 > $out_dir/scan_shift_ends.rpt

# held configuration words into clk, one path per endpoint
set held_words [get_cells {u_cfg_cdc.hold* u_cfg_cdc.rb_index_held*}]
report_checks -path_delay max -from $held_words -to [get_clocks clk] -unique_paths_to_endpoint \
  -group_path_count 200 -endpoint_path_count 1 -format end -digits 4 > $out_dir/held_words.rpt

# cell locations along the worst setup path
set units [[ord::get_db_block] getDbUnitsPerMicron]
set report [open $out_dir/worst_path_cells.rpt w]
set path [lindex [sta::find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts $report "slack [format %.4f [expr {[$path slack] * 1e9}]] ns"
foreach pin [lreverse [[$path path] pins]] {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} { puts $report "$name port"; continue }
  set placed [sta::sta_to_db_inst [$pin instance]]
  lassign [$placed getLocation] x y
  puts $report [format "%-50s %-28s x %7.2f  y %7.2f um" $name [[$placed getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $report
puts "reports in $out_dir"
