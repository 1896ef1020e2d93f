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

# Each memory gets a leaf buffer of its own, a twin of the nearest ungated
# leaf buffer on the same input net. Hung on that leaf directly, the pins of
# eight memories loaded it with a long wire and arrived about 420 ps late at FF.
set block [ord::get_db_block]
set memory_pins {}
foreach entry $memory_clock_pins {
  lassign $entry iterm root
  dict lappend memory_pins [[$iterm getInst] getName] $entry
}

set memory_index 0
dict for {memory entries} $memory_pins {
  lassign [lindex $entries 0] first_iterm root
  lassign [$first_iterm getAvgXY] found pin_x pin_y

  set best_net  "NULL"
  set best_dist -1
  foreach inst [$block getInsts] {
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

  set leaf_driver "NULL"
  if { $best_net != "NULL" && $best_net != $root } {
    foreach iterm [$best_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf_driver [$iterm getInst]
      }
    }
  }

  if { $leaf_driver == "NULL" } {
    set memory_net $root
  } else {
    set memory_net [odb::dbNet_create $block "memory_clock_$memory_index"]
    $memory_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "memory_clock_buffer_$memory_index"]
    [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
    [$buffer findITerm Y] connect $memory_net
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
  }
  foreach entry $entries {
    [lindex $entry 0] connect $memory_net
  }
  incr memory_index
}
global_connect
puts "post_cts: $memory_index memories on leaf buffers of their own"

# ==============================================================================
# Memory clock arrival against the registers
# ==============================================================================

# The leaves that feed the memory buffers sit behind the delay buffers that
# balance the gated branches, so a memory clocked from one arrives about a
# buffer stage after the registers. That costs the read path its setup and
# the memory inputs hold buffers. Each memory buffer is therefore driven from
# the net up its leaf's chain whose arrival at the memory is nearest the mean
# arrival at the registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set register_arrivals {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set pin [get_pins [$inst getName]/CLK]
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "post_cts: mean register clock arrival %.1f ps" $register_mean]

proc driving_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set input [[$iterm getInst] findITerm A]
      if { $input != "NULL" } {
        return [$input getNet]
      }
    }
  }
  return "NULL"
}

for {set index 0} {$index < $memory_index} {incr index} {
  set buffer [$block findInst "memory_clock_buffer_$index"]
  if { $buffer == "NULL" } {
    continue
  }
  set buffer_input [$buffer findITerm A]
  set memory_net [[$buffer findITerm Y] getNet]
  set memory_pin ""
  foreach iterm [$memory_net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set memory_pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set memory_pin_iterm $iterm
      break
    }
  }

  # A partition's own tree comes on top of its pin's arrival
  set target $register_mean
  set master [[[$memory_pin_iterm getInst] getMaster] getName]
  foreach view_dir [split [expr {[info exists ::env(TCF_VIEW_DIRS)] ? $::env(TCF_VIEW_DIRS) : ""}]] {
    set latency_file $view_dir/${master}_slow.latency
    if { [file exists $latency_file] } {
      set latency [open $latency_file]
      set target [expr {$register_mean - [string trim [read $latency]]}]
      close $latency
    }
  }

  set best_net   [$buffer_input getNet]
  set best_error -1
  set net $best_net
  while { $net != "NULL" } {
    $buffer_input disconnect
    $buffer_input connect $net
    estimate_parasitics -placement
    set arrival [get_property $memory_pin arrival_max_rise]
    set error [expr {abs($arrival - $target)}]
    if { $best_error < 0 || $error < $best_error } {
      set best_error $error
      set best_net   $net
      set best_arrival $arrival
    }
    set net [driving_net $net]
  }
  $buffer_input disconnect
  $buffer_input connect $best_net
  puts [format "post_cts: memory_clock_buffer_%d from %s, %s clock at %.1f ps for %.1f ps" \
          $index [$best_net getName] $master $best_arrival $target]
}
estimate_parasitics -placement

# ==============================================================================
# Port budgets from the built tree
# ==============================================================================

set ::clock_tree_built 1
read_sdc [lindex $::env(TCF_SDC_FILES) 0]

# Scan enable stays free during repair, so that shift paths get hold buffers.
# Its own paths are cut meanwhile, because the port is constant in function
# mode and its 875 ps budget there only drew buffers onto the enables.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

estimate_parasitics -placement

# Leaf wires that reach flops placed far off by their memories (the bank's
# half-select copies) broke the 60 ps clock slew at TT in signoff, run r12.
# The top leaves this out, since its pin registers sit far from any leaf and
# the repair made them later still.
if { [info exists ::env(TCF_CLOCK_WIRE_UM)] } {
  repair_clock_nets -max_wire_length $::env(TCF_CLOCK_WIRE_UM)
}

# The constant scan_en is skipped by every later repair, so its tree to the
# scan and clock-gate enables is built here, while it is free.
set design_arguments {}
if { [info exists ::env(TCF_DESIGN_ARGS)] } {
  set design_arguments $::env(TCF_DESIGN_ARGS)
}
repair_design {*}$design_arguments

# ==============================================================================
# Timing repair
# ==============================================================================

# The top's hold repair needs more buffers than the default share of its
# instances, because its own flops are few beside its long scan links.
set repair_arguments {}
if { [info exists ::env(TCF_REPAIR_ARGS)] } {
  set repair_arguments $::env(TCF_REPAIR_ARGS)
}
repair_timing_helper {*}$repair_arguments

set placement_arguments {}
if { [info exists ::env(TCF_DETAIL_PLACEMENT_ARGS)] } {
  set placement_arguments $::env(TCF_DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_arguments
estimate_parasitics -placement

# Constraints as committed for the stages after this one
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
