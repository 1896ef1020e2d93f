# ==============================================================================
# clock.tcl : top clock leaves against the register mean
# ==============================================================================

# ==============================================================================
# Clock links across the warp
# ==============================================================================

# The partitions hold M1 to M6 and the top's M7 runs north to south, so a
# clock net from one channel beside the warp to the other is routed round
# the warp's south edge. In run r25 the gate of the east prev_* pin
# registers hung on a west leaf across the warp, and its registers were
# clocked 80 ps late at FF (prev_data hold -19.6 ps, port skew 82.6 ps).
# Such a sink moves to the ungated tree buffer on its own side whose
# arrival is nearest to that of its old driver.
proc warp_side { warp_box x } {
  if { $x < [$warp_box xMin] } {
    return west
  } elseif { $x > [$warp_box xMax] } {
    return east
  }
  return middle
}

# A net lies behind an instance when the instance is on its way to the root
proc behind_instance { net inst } {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    if { [$driver getName] eq [$inst getName] } {
      return 1
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# A net feeds a partition when a block hangs on it, perhaps behind buffers
proc feeds_block { net } {
  for {set depth 0} {$depth < 30} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { [$master isBlock] } {
        return 1
      }
      if { [string match BUF* [$master getName]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $next == "NULL" } {
      return 0
    }
    set net $next
  }
  return 0
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set warp_box "NULL"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "tcf_warp" } {
    set warp_box [$inst getBBox]
  }
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set crossings {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || $warp_box == "NULL" } {
    continue
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set driver_side [warp_side $warp_box $driver_x]
  if { $driver_side eq "middle" || $driver_y < [$warp_box yMin] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set side [warp_side $warp_box $x]
    if { $side ne "middle" && $side ne $driver_side && $y >= [$warp_box yMin] } {
      lappend crossings [list $iterm $side [$driver getInst]]
    }
  }
}

# Ungated tree buffer on one side of the warp whose arrival plus the offset
# lies nearest the target, one picosecond weighing as much as a micron of
# wire to the sink, or NULL
proc nearest_clock_source { block warp_box sink side root target offset } {
  lassign [$sink getLocation] sink_x sink_y
  set best "NULL"
  set best_score 0
  foreach candidate [$block getInsts] {
    if { ![string match BUF* [[$candidate getMaster] getName]] || $candidate == $sink } {
      continue
    }
    set output [[$candidate findITerm Y] getNet]
    if { $output == "NULL" || [$output getSigType] ne "CLOCK" } {
      continue
    }
    lassign [$candidate getLocation] x y
    # The buffer chains to the partitions' clock pins are tuned to their views
    if { [warp_side $warp_box $x] ne $side || ![ungated_leaf $output $root]
         || [behind_instance $output $sink] || [feeds_block $output] } {
      continue
    }
    set arrival [get_property [get_pins [$candidate getName]/Y] arrival_max_rise]
    set distance [expr {double(abs($x - $sink_x) + abs($y - $sink_y)) / [$block getDbUnitsPerMicron]}]
    set score [expr {abs($arrival + $offset - $target) + $distance}]
    if { $best == "NULL" || $score < $best_score } {
      set best $candidate
      set best_score $score
    }
  }
  return $best
}

set moved_sinks 0
foreach crossing $crossings {
  lassign $crossing iterm side old_driver
  set sink [$iterm getInst]
  set root [clock_source [$iterm getNet]]
  if { ![ungated_leaf [$iterm getNet] $root] } {
    continue
  }
  set old_arrival [get_property [get_pins [$old_driver getName]/Y] arrival_max_rise]
  set best [nearest_clock_source $block $warp_box $sink $side $root $old_arrival 0]
  if { $best == "NULL" } {
    continue
  }
  $iterm disconnect
  $iterm connect [[$best findITerm Y] getNet]
  incr moved_sinks
  puts [format "post_cts: %s moved from %s to %s on its own side of the warp (arrival %.1f, was %.1f ps)" \
          [$sink getName] [$old_driver getName] [$best getName] \
          [get_property [get_pins [$best getName]/Y] arrival_max_rise] $old_arrival]
}
puts "post_cts: $moved_sinks clock sinks moved off links across the warp"
estimate_parasitics -placement

# ==============================================================================
# Late leaves far from their tree
# ==============================================================================

# The late-register step above finds its buffer's input up the leaf's own
# chain. The registers of u_sequencer.last_column sit by the prev_* pins in
# the east channel, 100 um north of their leaf, and stayed 82 ps after the
# mean in run r25 (port skew). An ungated leaf still later than the port
# limit takes its input from the nearby tree buffer that brings it nearest the
# mean, and the step below delays what comes out early.
set late_limit [expr {double($::env(TCF_LATE_PORT_REGISTER_PS))}]
set means [clock_means $block]
set leaf_pins {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    dict lappend leaf_pins [[[$inst findITerm CLK] getNet] getName] [get_pins [$inst getName]/CLK]
  }
}
set moved_leaves 0
dict for {leaf_name pins} $leaf_pins {
  set driver [net_driver [$block findNet $leaf_name]]
  if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set input [$driver findITerm A]
  set root [clock_source [$input getNet]]
  set mean [dict get $means [$root getName]]
  set arrival [mean_arrival $pins]
  if { $arrival - $mean <= $late_limit || ![ungated_leaf [$input getNet] $root] } {
    continue
  }
  set input_arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
  lassign [$driver getLocation] x y
  set best [nearest_clock_source $block $warp_box $driver [warp_side $warp_box $x] $root \
              $mean [expr {$arrival - $input_arrival}]]
  if { $best == "NULL" || [$best findITerm Y] == [$input getNet] } {
    continue
  }
  $input disconnect
  $input connect [[$best findITerm Y] getNet]
  estimate_parasitics -placement
  incr moved_leaves
  puts [format "post_cts: %d registers of %s moved to %s, %.1f to %.1f ps for a mean of %.1f ps" \
          [llength $pins] $leaf_name [$best getName] $arrival [mean_arrival $pins] $mean]
}
puts "post_cts: $moved_leaves late leaves moved nearer their registers"

# ==============================================================================
# Early leaves
# ==============================================================================

# Most of the top's registers sit behind clock gates, a stage deeper than
# the registers that the tree builder hangs on its own register tree. Those
# arrived up to 130 ps before the mean (u_sequencer.retire_column at 360.6
# ps for a mean of 459.9 ps at SS in run r22), so a path from a pin into
# them lost that time against its budget, and the pin registers among them
# broke the port skew limit. Each leaf buffer whose registers lie on average
# more than the margin before the mean gets delay buffers ahead of it.
set margin [expr {double($::env(TCF_EARLY_LEAF_PS))}]
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set means [clock_means $block]

set leaves {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm CLK] getNet]
    dict lappend leaves [$net getName] [get_pins [$inst getName]/CLK]
  }
}

set early_index 0
set early_leaves 0
dict for {leaf_name pins} $leaves {
  set leaf [$block findNet $leaf_name]
  set driver "NULL"
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }
  set mean [dict get $means [[clock_source $leaf] getName]]
  set before [mean_arrival $pins]
  if { $mean - $before <= $margin } {
    continue
  }

  set clock_input [$driver findITerm A]
  lassign [$driver getLocation] x y
  set arrival $before
  set pads 0
  while { $mean - $arrival > $margin && $pads < 8 } {
    set pad_net [odb::dbNet_create $block "early_clock_$early_index"]
    $pad_net setSigType CLOCK
    set pad [odb::dbInst_create $block $pad_master "early_clock_buffer_$early_index"]
    [$pad findITerm A] connect [$clock_input getNet]
    [$pad findITerm Y] connect $pad_net
    $clock_input disconnect
    $clock_input connect $pad_net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    incr early_index
    incr pads
    estimate_parasitics -placement
    set arrival [mean_arrival $pins]
  }
  incr early_leaves
  puts [format "post_cts: %d registers of %s delayed by %d buffers from %.1f to %.1f ps for a mean of %.1f ps" \
          [llength $pins] $leaf_name $pads $before $arrival $mean]
}
puts "post_cts: $early_leaves early leaves delayed by $early_index buffers"
detailed_placement {*}$placement_arguments
estimate_parasitics -placement
