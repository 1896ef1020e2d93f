# ==============================================================================
# scan_bad_bank.tcl : bank netlist with a cut and a crossed chain link
# ==============================================================================

set block [ord::get_db_block]

# Buffers on a link, such as hold buffers, are passed through
proc chain_member { block port position } {
  set net [[$block findBTerm $port] getNet]
  for {set k 0} {$k <= $position} {incr k} {
    set flop ""
    for {set hops 0} {$flop eq "" && $hops < 20} {incr hops} {
      set buffer ""
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if { $pin eq "SI" } {
          set flop [$iterm getInst]
        } elseif { $pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          set buffer [$iterm getInst]
        }
      }
      if { $flop eq "" && $buffer ne "" } {
        set net [[$buffer findITerm Y] getNet]
      } elseif { $flop eq "" } {
        break
      }
    }
    if { $flop eq "" } {
      error "no flop $position on $port"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# Link cut before the fifth flop of chain 0
[[chain_member $block {scan_in[0]} 4] findITerm SI] disconnect

# Flop 10 of chain 1 and flop 40 of chain 2 trade scan inputs
set first  [[chain_member $block {scan_in[1]} 9] findITerm SI]
set second [[chain_member $block {scan_in[2]} 39] findITerm SI]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# Chain 3 stays whole and must still pass
