# One-corner hold session (SESSION=signoff|grt|eco): every hold endpoint's slack, clock arrivals and hold-buffer chain.
proc env_or {name {default ""}} { expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default} }
set session [env_or SESSION signoff]
set out [env_or OUT .]
set tag [env_or TAG $session]
set_thread_count [env_or THREADS 4]
suppress_message STA 1212
suppress_message STA 1111
foreach lib [env_or LIBS] { read_liberty $lib }
read_db $::env(ODB)

proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}

if {$session eq "signoff"} {
  # as sign-off's timing scripts: SPEF, the mode's SDC with the clocks propagated, SPEF again
  read_parasitics $::env(SPEF)
  source [env_or SDC_HELPER /opt/signoff/sdc.tcl]
  set ::clock_tree_built 1
  rename ::sta::set_clock_latency_cmd ::sta::real_clock_latency_cmd
  proc ::sta::set_clock_latency_cmd {clock pin args} {
    if {$pin eq "NULL"} { real_clock_latency_cmd $clock $pin {*}$args }
  }
  foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::real_$command
    proc ::sta::set_$command {port args} [format {if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }} $command]
  }
  foreach {name value} [list SIGNOFF_CORNER [env_or CORNER SS] SIGNOFF_ROLE [env_or ROLE slow] SIGNOFF_MODE [env_or MODE func]] {
    set ::$name $value
    set ::env($name) $value
  }
  set here [pwd]
  cd $::env(PROJECT_ROOT)
  source $::env(SDC)
  cd $here
  foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics $::env(SPEF)
} elseif {$session eq "grt"} {
  # as the flow's global route stage: its SDC, setRC, propagated clocks, global-route parasitics
  read_sdc $::env(SDC)
  source $::env(SET_RC_TCL)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} elseif {$session eq "eco"} {
  # as flow/eco.tcl: the stage SDC, the extracted SPEF, then the flow SDC again with the tree built
  if {[env_or STAGE_SDC] ne ""} { read_sdc $::env(STAGE_SDC) }
  source $::env(SET_RC_TCL)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  source $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  error "SESSION must be signoff, grt or eco"
}

proc ps {seconds} { format %.3f [expr {$seconds * 1e12}] }
proc name {object} { string map {\\ {}} [get_full_name $object] }

puts "MEASURE worst hold [ps [sta::worst_slack_cmd min]] ps, worst setup [ps [sta::worst_slack_cmd max]] ps"
proc min_arrival {pin edge} {
  set best ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge min]
  while {[$paths has_next]} {
    set a [[$paths next] arrival]
    if {abs($a) < 1e-6 && ($best eq "" || $a < $best)} { set best $a }
  }
  $paths finish
  return $best
}
# launch clock arrival: the early arrival at the launching cell's clock pin, or for a port the time its input delay counts from
proc launch_arrival {end start} {
  if {[$start is_top_level_port]} {
    set a ""
    catch { set a [[[$end path] start_path] arrival] }
    return $a
  }
  foreach pin [get_pins -of_objects [$start instance] -filter "direction == input"] {
    if {[sta::is_clock $pin]} { return [min_arrival $pin rise] }
  }
  return ""
}
proc ps_or_na {seconds} { expr {$seconds eq "" ? "NA" : [ps $seconds]} }
set ends [open $out/ends_$tag.tsv w]
puts $ends "endpoint\tslack_ps\trole\tstartpoint\tstart_is_port\tlaunch_clk_ps\tcapture_clk_ps"
set count 0
foreach end [sta::find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
  set start [get_property $end startpoint]
  puts $ends [join [list [name [$end pin]] [ps [$end slack]] [$end check_role] [name $start] [$start is_top_level_port] \
    [ps_or_na [launch_arrival $end $start]] [ps [$end target_clk_delay]]] \t]
  incr count
}
close $ends
puts "MEASURE hold endpoints $count"

# Hold buffers: the resizer's hold<number> and the routed ECOs' eco_hold_buffer_<number> and eco_clip_hold_buffer_<number>, at the top level.
proc is_hold {inst} { regexp {^(hold|eco_hold_buffer_|eco_clip_hold_buffer_)[0-9]+$} [name $inst] }
proc is_buffer {inst} {
  set cell [$inst liberty_cell]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}
proc io {inst} {
  set in ""; set outp ""
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set dir [get_property $pin direction]
    if {$dir eq "input"} { set in $pin } elseif {$dir eq "output"} { set outp $pin }
  }
  list $in $outp
}
# the buffer's own early delay in seconds (its output's earliest arrival less its input's), or "" if unclocked
proc cell_delay {inst} {
  lassign [io $inst] a y
  set best ""
  foreach edge {rise fall} {
    set ta [min_arrival $a $edge]
    set ty [min_arrival $y $edge]
    if {$ta eq "" || $ty eq ""} continue
    set d [expr {$ty - $ta}]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}
if {[env_or TRACE 0]} {
  set holds {}
  foreach inst [get_cells *] { if {[is_hold $inst]} { lappend holds $inst } }
  puts "MEASURE hold buffers [llength $holds] (rule: top-level instance named hold<number>, eco_hold_buffer_<number> or eco_clip_hold_buffer_<number>)"
  set cells [dict create]
  foreach inst $holds { dict incr cells [get_property $inst ref_name] }
  puts "MEASURE hold buffer cells $cells"
  set registers [dict create]
  foreach inst [all_registers -cells] { dict set registers [name $inst] 1 }
  # forward, through buffers and inverters, to the pins the chain ends at; past other logic, to the timing endpoints beyond it
  set map [open $out/holdmap_$tag.tsv w]
  puts $map "hold_buffer\tcell\tdelay_ps\tdepth\tends\tvia_logic"
  foreach inst $holds {
    set todo [list [list $inst 0]]
    set found {}
    set depth 0
    set logic 0
    while {[llength $todo]} {
      set todo [lassign $todo item]
      lassign $item at level
      set depth [expr {max($depth, $level)}]
      lassign [io $at] a y
      set net [$y net]
      if {$net eq "NULL"} continue
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set next [$pin instance]
        if {[is_buffer $next]} {
          lappend todo [list $next [expr {$level + 1}]]
        } elseif {[dict exists $registers [name $next]] || [[[sta::sta_to_db_inst $next] getMaster] isBlock]} {
          lappend found [name $pin]
        } else {
          set logic 1
          foreach e [get_fanout -from $pin -endpoints_only -flat] { lappend found [name $e] }
        }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { lappend found [name $port] }
      }
    }
    puts $map [join [list [name $inst] [get_property $inst ref_name] [expr {[set d [cell_delay $inst]] eq "" ? "NA" : [ps $d]}] $depth [join [lsort -unique $found] ,] $logic] \t]
  }
  close $map
  # backward from each endpoint of a hold buffer, through buffers: the chain's hold-buffer delay and where it starts
  set chain [open $out/chains_$tag.tsv w]
  puts $chain "endpoint\thold_buffers\thold_delay_ps\tother_buffers\tsource\tunclocked_hold_buffers"
  set seen [dict create]
  set file [open $out/holdmap_$tag.tsv]
  gets $file
  while {[gets $file line] >= 0} {
    foreach e [split [lindex [split $line \t] 4] ,] { dict set seen $e 1 }
  }
  close $file
  foreach e [dict keys $seen] {
    set pin [get_pins -quiet $e]
    set port [expr {$pin eq "" ? [get_ports -quiet $e] : ""}]
    if {$pin eq "" && $port eq ""} continue
    set holdn 0; set others 0; set delay 0.0; set source "?"; set unclocked 0
    for {set guard 0} {$guard < 200} {incr guard} {
      set net [expr {$port ne "" ? [get_nets -quiet [get_full_name $port]] : [$pin net]}]
      set port ""
      if {$net eq "" || $net eq "NULL"} { set source "undriven"; break }
      set drv [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {$drv eq ""} {
        set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
        set source [expr {$ports ne "" ? "port:[name [lindex $ports 0]]" : "undriven"}]
        break
      }
      set inst [[lindex $drv 0] instance]
      if {![is_buffer $inst]} { set source "cell:[name $inst]"; break }
      if {[is_hold $inst]} {
        incr holdn
        set d [cell_delay $inst]
        if {$d ne ""} { set delay [expr {$delay + $d}] } else { incr unclocked }
      } else { incr others }
      set pin [lindex [io $inst] 0]
    }
    puts $chain [join [list $e $holdn [ps $delay] $others $source $unclocked] \t]
  }
  close $chain
}
puts "MEASURE done"
