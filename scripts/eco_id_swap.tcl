# Moves each ID bit whose value changes to the other cell of its tie pair,
# and returns the nets whose pins changed. No cell is added or moved.

proc id_tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output pin"
}

proc id_swap {block byte} {
  set changed {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst [format {u_ahb_regs.g_id\[%d\].u_id_tie.u_high} $bit]]
    set low [$block findInst [format {u_ahb_regs.g_id\[%d\].u_id_tie.u_low} $bit]]
    if {$high eq "NULL" || $low eq "NULL"} {
      error "no tie pair for ID bit $bit"
    }
    set high_net [[id_tie_output $high] getNet]
    set reads_high [expr {$high_net ne "NULL" && [llength [$high_net getITerms]] > 1}]
    if {$reads_high == (($byte >> $bit) & 1)} {
      continue
    }
    if {$reads_high} {
      lassign [list $high $low] from to
    } else {
      lassign [list $low $high] from to
    }

    # odb refuses to rewire held cells and nets, so the holds are lifted for
    # the edit and set again after it
    set from_net [[id_tie_output $from] getNet]
    set to_net [[id_tie_output $to] getNet]
    if {$to_net eq "NULL"} {
      set to_net [odb::dbNet_create $block "[$to getName]_id"]
      [id_tie_output $to] connect $to_net
    }
    foreach object [list $from $to $from_net $to_net] {
      $object setDoNotTouch 0
    }
    set moved 0
    foreach iterm [$from_net getITerms] {
      if {[$iterm getInst] ne $from} {
        $iterm disconnect
        $iterm connect $to_net
        incr moved
      }
    }
    foreach object [list $from $to $from_net $to_net] {
      $object setDoNotTouch 1
    }
    lappend changed $from_net $to_net
    utl::info FLW 401 "ID bit $bit: $moved loads from [$from getName] to [$to getName]"
  }
  return $changed
}
