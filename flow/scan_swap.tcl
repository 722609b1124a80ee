# Scan flop swap

# Every functional flop becomes the scan flop of the same drive and Vt, with
# SE on scan_en. This runs before the core is sized, so the core and the
# placer see the larger cells.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# An exception that names a flop would lose it in the swap and then cover
# every path, so exceptions from and to registers are removed first and the
# constraints are read again afterwards.
unset_path_exceptions -from [all_registers]
unset_path_exceptions -to [all_registers -data_pins]

# odb only swaps masters with the same pins, so each flop is rebuilt under
# its own name with its nets moved across.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 201 "no scan flop for [$inst getName] ($master_name)"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  $scan_flop setLocation {*}[$inst getLocation]
  $scan_flop setPlacementStatus [$inst getPlacementStatus]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched after global placement, SI takes the
  # flop's own QN. That keeps every input timed and gives the placer no
  # chain wires to pull on.
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

foreach inst [$block getInsts] {
  if {[regexp {^(ASYNC_)?DFF} [[$inst getMaster] getName]]} {
    utl::error FLW 202 "[$inst getName] has no scan flop"
  }
}
utl::info FLW 203 "$swapped flops swapped to scan flops"

source $::env(EC_THP_SDC)
