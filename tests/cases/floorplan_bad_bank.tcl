# ==============================================================================
# floorplan_bad_bank.tcl : placed bank with floorplan faults
# ==============================================================================

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# Macro turned a quarter
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# Operation pin on the far edge
place_pin -pin_name op_valid -layer M4 -location {0.05 40.0} -pin_size {0.096 0.024} -force_to_die_boundary

# Each chain starts behind its port buffer
proc chain_member { block port position } {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  for {set k 0} {$k <= $position} {incr k} {
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        set flop [$iterm getInst]
      }
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Broken scan chain
[[chain_member $block {scan_in[0]} 4] findITerm SI] disconnect

# Flop of a second clock inside a chain
set foreign_clock [odb::dbNet_create $block ring_clk]
odb::dbBTerm_create $foreign_clock ring_clk
set foreign_flop [chain_member $block {scan_in[3]} 1]
[$foreign_flop findITerm CLK] disconnect
[$foreign_flop findITerm CLK] connect $foreign_clock

write_db $::env(BAD_OUTPUT)
