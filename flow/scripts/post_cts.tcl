# ==============================================================================
# post_cts.tcl : memory clocks, port budgets and timing repair
# ==============================================================================

global memory_clock_pins

# A leaf net counts when it reaches the root through buffers alone, not
# through a clock gate
proc ungated_leaf { net root } {
  for {set depth 0} {$depth < 20} {incr depth} {
    if { $net == $root } {
      return 1
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if { ![string match BUF* $master] && ![string match CLKBUF* $master] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# ==============================================================================
# Memory clock pins onto the register tree
# ==============================================================================

foreach entry $memory_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best_net  "NULL"
  set best_dist -1
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    if { ![ungated_leaf $leaf $root] } {
      continue
    }
    lassign [$inst getLocation] x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best_dist < 0 || $dist < $best_dist } {
      set best_dist $dist
      set best_net  $leaf
    }
  }
  if { $best_net == "NULL" } {
    set best_net $root
  }
  $iterm connect $best_net
}

# ==============================================================================
# Port budgets from the built tree
# ==============================================================================

set ::clock_tree_built 1
read_sdc [lindex $::env(TCF_SDC_FILES) 0]

# Scan enable stays free during repair, so that shift paths get hold buffers
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

# ==============================================================================
# Timing repair
# ==============================================================================

repair_timing_helper
detailed_placement
estimate_parasitics -placement
