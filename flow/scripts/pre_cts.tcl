# ==============================================================================
# pre_cts.tcl : clock wire model and memory clock pins
# ==============================================================================

# The platform prices clock wires at 51 ohm/um, while M5 has 19
set_wire_rc -clock -layer M5

# Memory clock pins leave their net before the tree is built, because the
# builder would otherwise give them a macro tree of their own that arrives
# far from the registers. post_cts.tcl hangs each one on a register leaf.
global memory_clock_pins
set memory_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] } {
      continue
    }
    foreach other [$net getITerms] {
      if { [[$other getMTerm] getName] eq "CLK" } {
        lappend memory_clock_pins [list $iterm $net]
        $iterm disconnect
        break
      }
    }
  }
}
puts "pre_cts: [llength $memory_clock_pins] memory clock pins held off the tree"
