# ==============================================================================
# clock.tcl : top clock leaves against the register mean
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
