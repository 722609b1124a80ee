# Power by group on a workload's activity, computed as sign-off's power run computes it, then grouped.
proc env_or {name {default ""}} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set out [env_or OUT .]
set_thread_count [env_or THREADS 4]
suppress_message STA 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

# the power session: port loads and the workload's activity only, no clocks
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(PORTS_SDC)
namespace eval ::so {}
source $::env(ACTIVITY)
set power [dict create]
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  dict set power $inst [sta::instance_power $inst [sta::cmd_scene]]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
  }
}
puts "MEASURE pins without the workload's activity: $unannotated"

# Groups. The clock network is every cell with an output that carries a clock in the sign-off SDC's func mode
# (the SRAMs' arcs are cut first, since the power view makes them combinational).
set macros {}
foreach inst [sta::network_leaf_instances] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} { lappend macros $inst }
}
set_disable_timing $macros
source [env_or SDC_HELPER /opt/signoff/sdc.tcl]
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER TT SIGNOFF_ROLE typical SIGNOFF_MODE [env_or MODE func]] { set ::$name $value; set ::env($name) $value }
set here [pwd]
cd $::env(PROJECT_ROOT)
source $::env(SDC)
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

set group [dict create]
foreach inst [all_registers -cells] { dict set group $inst register }
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
  if {[llength [get_property $pin clocks]]} { dict set group [$pin instance] clock }
}
foreach inst $macros { dict set group $inst sram }
set table [open $out/power_instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums [dict create]
set holds 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  if {[dict exists $group $inst]} {
    set g [dict get $group $inst]
  } elseif {[regexp {^(hold|eco_hold_buffer_|eco_clip_hold_buffer_)[0-9]+$} $name]} {
    set g hold
    incr holds
  } else {
    set g combinational
  }
  set p [dict get $power $inst]
  puts $table [join [list $name [get_property $inst ref_name] $g {*}$p] \t]
  foreach kind {internal switching leakage total} value $p {
    dict set sums $g $kind [expr {[expr {[dict exists $sums $g $kind] ? [dict get $sums $g $kind] : 0}] + $value}]
  }
  dict incr counts $g
}
close $table
puts "MEASURE hold buffers (top-level instances named hold<number>, eco_hold_buffer_<number> or eco_clip_hold_buffer_<number>, not in another group): $holds"
set total 0
foreach g {clock register combinational hold sram} {
  if {![dict exists $sums $g]} { puts "MEASURE group $g: no cells"; continue }
  puts [format "MEASURE group %-13s cells %6d  internal %8.4f  switching %8.4f  leakage %8.4f  total %8.4f mW" $g [dict get $counts $g] \
    {*}[lmap k {internal switching leakage total} { expr {[dict get $sums $g $k] * 1e3} }]]
  set total [expr {$total + [dict get $sums $g total]}]
}
puts [format "MEASURE total %.4f mW" [expr {$total * 1e3}]]
