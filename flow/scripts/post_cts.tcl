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

set block [ord::get_db_block]
set db [ord::get_db]

# The clock buffers added below are legalized before their arrivals are
# measured, so that each target holds for the placed buffers.
set placement_arguments {}
if { [info exists ::env(TCF_DETAIL_PLACEMENT_ARGS)] } {
  set placement_arguments $::env(TCF_DETAIL_PLACEMENT_ARGS)
}

# Register latency of a partition at SS from its view, or nothing for a memory
proc view_latency { master } {
  if { ![info exists ::env(TCF_VIEW_DIRS)] } {
    return ""
  }
  foreach view_dir $::env(TCF_VIEW_DIRS) {
    set latency_file $view_dir/${master}_slow.latency
    if { [file exists $latency_file] } {
      set latency [open $latency_file]
      set value [string trim [read $latency]]
      close $latency
      return $value
    }
  }
  return ""
}

# ==============================================================================
# Clock root at the port
# ==============================================================================

# The SDC drives core_clk through a BUFx2, and the tree builder hangs its
# root and delay buffers on the port net across the die (about 300 um in run
# r17). A strong buffer beside the port takes that wire.
set clock_root "NULL"
if { [info exists ::env(TCF_CLOCK_ROOT_BUFFER)] } {
  set port [$block findBTerm core_clk]
  set port_net [$port getNet]
  set port_box [[lindex [$port getBPins] 0] getBBox]
  set core_box [$block getCoreArea]
  set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set root_y [expr {max([$port_box yMin], [$core_box yMin])}]

  set clock_root [odb::dbNet_create $block clock_root]
  $clock_root setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $clock_root
  }
  set root_buffer [odb::dbInst_create $block [$db findMaster $::env(TCF_CLOCK_ROOT_BUFFER)] clock_root_buffer]
  [$root_buffer findITerm A] connect $port_net
  [$root_buffer findITerm Y] connect $clock_root
  $root_buffer setLocation $root_x $root_y
  $root_buffer setPlacementStatus PLACED
  foreach index [lsearch -all -index 1 $memory_clock_pins $port_net] {
    lset memory_clock_pins $index 1 $clock_root
  }
  puts "post_cts: core_clk root buffer at [expr {$root_x / 1000.0}] [expr {$root_y / 1000.0}] um"
}

# ==============================================================================
# Clock repeaters
# ==============================================================================

# The tree builder left top clock wires up to 186 um long (the leaf that
# feeds the prev_data pin registers' gate in run r17). Long clock wires get
# repeaters before the steps below measure any arrival.
if { [info exists ::env(TCF_CLOCK_REPEAT_UM)] } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(TCF_CLOCK_REPEAT_UM)
}

# ==============================================================================
# Far registers of a leaf
# ==============================================================================

# The tree builder places a small gated branch's leaf buffers near the
# branch's centre, up to 80 um from some of its registers (154 ps of clock
# slew at TT in run r17). Registers and clock gates beyond the radius get a
# leaf buffer of their own, placed at their centre.
if { [info exists ::env(TCF_CLOCK_LEAF_RADIUS_UM)] } {
  set radius [expr {$::env(TCF_CLOCK_LEAF_RADIUS_UM) * [$block getDbUnitsPerMicron]}]
  set leaf_nets {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] || [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
      if { $net != "NULL" } {
        dict set leaf_nets [$net getName] $net
      }
    }
  }

  set split_index 0
  dict for {name net} $leaf_nets {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || !([string match SDF* $master] || [string match ICG* $master]) } {
        continue
      }
      lassign [$inst getLocation] x y
      if { abs($x - $driver_x) + abs($y - $driver_y) > $radius } {
        lappend far $iterm
        incr sum_x $x
        incr sum_y $y
      }
    }
    if { [llength $far] == 0 } {
      continue
    }
    set leaf_net [odb::dbNet_create $block "clock_leaf_$split_index"]
    $leaf_net setSigType CLOCK
    set leaf_buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] "clock_leaf_buffer_$split_index"]
    [$leaf_buffer findITerm A] connect $net
    [$leaf_buffer findITerm Y] connect $leaf_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $leaf_net
    }
    $leaf_buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $leaf_buffer setPlacementStatus PLACED
    incr split_index
  }
  puts "post_cts: $split_index leaves split for registers over $::env(TCF_CLOCK_LEAF_RADIUS_UM) um away"
}
if { [info exists ::env(TCF_CLOCK_REPEAT_UM)] || [info exists ::env(TCF_CLOCK_LEAF_RADIUS_UM)] } {
  detailed_placement {*}$placement_arguments
}

# ==============================================================================
# Memory clock pins onto the register tree
# ==============================================================================

# Each memory gets a leaf buffer of its own, a twin of the nearest ungated
# leaf buffer on the same input net. Hung on that leaf directly, the pins of
# eight memories loaded it with a long wire and arrived about 420 ps late at FF.
set memory_pins {}
set partition_pins {}
foreach entry $memory_clock_pins {
  lassign $entry iterm root
  if { [view_latency [[[$iterm getInst] getMaster] getName]] ne "" } {
    lappend partition_pins $entry
  } else {
    dict lappend memory_pins [[$iterm getInst] getName] $entry
  }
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

  set target $register_mean
  set master [[[$memory_pin_iterm getInst] getMaster] getName]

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
# Clock gates against the register mean
# ==============================================================================

# Registers behind a clock gate that the tree builder hung on an early net
# are clocked up to 108 ps before the mean (the op registers in run r17), so
# their gate's enable loses that time and they break the port skew limit.
# Delay buffers go ahead of each such gate's clock pin.
proc gated_clock_pins { net depth } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] } {
      lappend pins [get_pins [$inst getName]/CLK]
    } elseif { [string match BUF* $master] && $depth < 12 } {
      set output [[$inst findITerm Y] getNet]
      if { $output != "NULL" } {
        lappend pins {*}[gated_clock_pins $output [expr {$depth + 1}]]
      }
    }
  }
  return $pins
}

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A clock pin's tree root, through buffers and gates
proc clock_source { net } {
  for {set depth 0} {$depth < 30} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return $net
    }
    set master [[$driver getMaster] getName]
    if { [string match BUF* $master] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return $net
    }
  }
  return $net
}

# Mean register arrival for each clock source, so that ring_clk counts apart
proc clock_means { block } {
  set source_pins {}
  foreach inst [$block getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      set source [clock_source [[$inst findITerm CLK] getNet]]
      dict lappend source_pins [$source getName] [get_pins [$inst getName]/CLK]
    }
  }
  set means {}
  dict for {source pins} $source_pins {
    dict set means $source [mean_arrival $pins]
  }
  return $means
}

if { [info exists ::env(TCF_GATE_BALANCE_PS)] } {
  set margin $::env(TCF_GATE_BALANCE_PS)
  set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
  set root_means [clock_means $block]

  set pad_index 0
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set pins [gated_clock_pins [[$gate findITerm GCLK] getNet] 0]
    if { [llength $pins] == 0 } {
      continue
    }
    set clock_input [$gate findITerm CLK]
    set mean [dict get $root_means [[clock_source [$clock_input getNet]] getName]]
    set before [mean_arrival $pins]
    set gate_mean $before
    lassign [$gate getLocation] gate_x gate_y
    set pads 0
    while { $mean - $gate_mean > $margin && $pads < 16 } {
      set pad_net [odb::dbNet_create $block "clock_pad_$pad_index"]
      $pad_net setSigType CLOCK
      set pad [odb::dbInst_create $block $pad_master "clock_pad_buffer_$pad_index"]
      [$pad findITerm A] connect [$clock_input getNet]
      [$pad findITerm Y] connect $pad_net
      $clock_input disconnect
      $clock_input connect $pad_net
      $pad setLocation $gate_x $gate_y
      $pad setPlacementStatus PLACED
      incr pad_index
      incr pads
      estimate_parasitics -placement
      set gate_mean [mean_arrival $pins]
    }
    if { $pads > 0 } {
      puts [format "post_cts: %s delayed by %d buffers, registers %.1f to %.1f ps for a mean of %.1f ps" \
              [$gate getName] $pads $before $gate_mean $mean]
    }
  }
}

if { [info exists ::env(TCF_GATE_BALANCE_PS)] } {
  detailed_placement {*}$placement_arguments
}

# ==============================================================================
# Partition clock pins
# ==============================================================================

# Each partition's pin is reached by a buffer chain from the root, along the
# south edge and up the channel beside the pin. Hung on the nearest leaf
# instead, u_bank1 was clocked 100 ps late and took hold misses from the op
# registers (run r17).
set chains {}
set chain_index 0
foreach entry $partition_pins {
  lassign $entry pin_iterm root
  set partition [$pin_iterm getInst]

  lassign [$pin_iterm getAvgXY] found pin_x pin_y
  set box [$partition getBBox]
  set way_x $pin_x
  set way_y $pin_y
  if { $pin_x - [$box xMin] < 1000 } {
    set way_x [expr {$pin_x - 4500}]
  } elseif { [$box xMax] - $pin_x < 1000 } {
    set way_x [expr {$pin_x + 4500}]
  } elseif { $pin_y - [$box yMin] < 1000 } {
    set way_y [expr {$pin_y - 2000}]
  } else {
    set way_y [expr {$pin_y + 2000}]
  }

  set root_driver "NULL"
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } {
      set root_driver [$iterm getInst]
    }
  }
  if { $root_driver != "NULL" } {
    lassign [$root_driver getLocation] start_x start_y
  } else {
    set start_x $way_x
    set start_y $way_y
  }

  # A buffer every 50 um along the path, the last beside the pin
  set length [expr {abs($way_x - $start_x) + abs($way_y - $start_y)}]
  set run_x  [expr {abs($way_x - $start_x)}]
  set stages [expr {max(1, int(ceil($length / 50000.0)))}]
  set net $root
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if { $along <= $run_x } {
      set x [expr {$start_x + ($way_x > $start_x ? $along : -$along)}]
      set y $start_y
    } else {
      set rise [expr {$along - $run_x}]
      set x $way_x
      set y [expr {$start_y + ($way_y > $start_y ? $rise : -$rise)}]
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] "partition_clock_buffer_${chain_index}_$stage"]
    set chain_net [odb::dbNet_create $block "partition_clock_${chain_index}_$stage"]
    $chain_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $chain_net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net $chain_net
  }
  $pin_iterm connect $net
  set pin [get_pins [$partition getName]/[[$pin_iterm getMTerm] getName]]
  set latency [view_latency [[$partition getMaster] getName]]
  lappend chains [list $partition $pin $latency $pin_iterm $stages [expr {int($x)}] [expr {int($y)}]]
  incr chain_index
}

# The top's registers are delayed at their root when the farthest partition
# cannot reach the mean less its latency, so that the two trees meet.
if { [llength $chains] > 0 } {
  detailed_placement {*}$placement_arguments
  estimate_parasitics -placement
  set root_means [clock_means $block]
  set source_name [[clock_source $root] getName]
  set needed 0.0
  foreach chain $chains {
    lassign $chain partition pin latency
    set needed [expr {max($needed, [get_property $pin arrival_max_rise] + $latency)}]
  }

  set tree_pads 0
  set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
  while { [dict get $root_means $source_name] < $needed - 10.0 && $tree_pads < 8 } {
    set pad_net [odb::dbNet_create $block "clock_tree_pad_$tree_pads"]
    $pad_net setSigType CLOCK
    set pad [odb::dbInst_create $block $pad_master "clock_tree_pad_buffer_$tree_pads"]
    foreach iterm [$root getITerms] {
      if { [$iterm isInputSignal] && ![string match partition_clock_* [[$iterm getInst] getName]] } {
        $iterm disconnect
        $iterm connect $pad_net
      }
    }
    [$pad findITerm A] connect $root
    [$pad findITerm Y] connect $pad_net
    lassign [$root_driver getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    incr tree_pads
    estimate_parasitics -placement
    set root_means [clock_means $block]
  }
  set mean [dict get $root_means $source_name]
  puts [format "post_cts: register tree delayed by %d buffers to %.1f ps for the partitions' %.1f ps" \
          $tree_pads $mean $needed]

  # Delay buffers at each chain's pin end until the pin meets its target.
  # There each drives only the next one, not a stage's wire.
  foreach chain $chains {
    lassign $chain partition pin latency pin_iterm stages end_x end_y
    set target [expr {$mean - $latency}]
    set arrival [get_property $pin arrival_max_rise]
    set pads 0
    while { $arrival < $target - 8.0 && $pads < 20 } {
      set pad_net [odb::dbNet_create $block "partition_clock_pad_[$partition getName]_$pads"]
      $pad_net setSigType CLOCK
      set pad [odb::dbInst_create $block $pad_master "partition_clock_pad_buffer_[$partition getName]_$pads"]
      [$pad findITerm A] connect [$pin_iterm getNet]
      [$pad findITerm Y] connect $pad_net
      $pin_iterm disconnect
      $pin_iterm connect $pad_net
      $pad setLocation $end_x $end_y
      $pad setPlacementStatus PLACED
      incr pads
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
    }
    puts [format "post_cts: %s clock by %d chain and %d delay buffers at %.1f ps for %.1f ps" \
            [$partition getName] $stages $pads $arrival $target]
  }
  detailed_placement {*}$placement_arguments
}
global_connect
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

# ==============================================================================
# Late registers
# ==============================================================================

# A register placed far from its leaf, behind the leaf's repeaters, can
# arrive beyond the port skew limit (the warp's transform_open 94 ps after
# the mean in run r15). The late registers of each leaf get a buffer of
# their own, driven from the net up the leaf's chain, within its clock gate,
# that brings them nearest the mean. They stay on the leaf where no net does
# better. Port registers are held to a tighter figure, since routing made
# the warp's offered register 30 ps later than these estimates (run r19).
# Registers reached from the named input ports, and registers that reach an
# output port, through logic alone
proc port_registers { block inputs } {
  set found {}
  set seen {}
  set queue {}
  foreach name $inputs {
    set net [[$block findBTerm $name] getNet]
    if { $net != "NULL" } {
      lappend queue $net
    }
  }
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isInputSignal] || [$master isBlock] } {
        continue
      }
      if { [string match SDF* [$master getName]] } {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }

  set seen {}
  set queue {}
  foreach term [$block getBTerms] {
    if { [$term getIoType] eq "OUTPUT" && [$term getNet] != "NULL" } {
      lappend queue [$term getNet]
    }
  }
  while { [llength $queue] > 0 } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$iterm isOutputSignal] || [$master isBlock] } {
        continue
      }
      if { [string match SDF* [$master getName]] } {
        dict set found [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" && ![[$input getNet] isSpecial] } {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

if { [info exists ::env(TCF_LATE_REGISTER_PS)] } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set means [clock_means $block]

  set port_limit $::env(TCF_LATE_REGISTER_PS)
  if { [info exists ::env(TCF_LATE_PORT_REGISTER_PS)] } {
    set port_limit $::env(TCF_LATE_PORT_REGISTER_PS)
  }
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if { ![regexp {^scan_|_rst_n$} [get_name $port]] } {
      lappend data_inputs [get_name $port]
    }
  }
  set port_registers [port_registers $block $data_inputs]
  puts "post_cts: [dict size $port_registers] port registers"

  set late_leaves {}
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set mean [dict get $means [[clock_source $leaf] getName]]
    set limit $::env(TCF_LATE_REGISTER_PS)
    if { [dict exists $port_registers [$inst getName]] } {
      set limit $port_limit
    }
    if { [get_property [get_pins [$inst getName]/CLK] arrival_max_rise] - $mean > $limit } {
      dict lappend late_leaves [$leaf getName] $inst
    }
  }

  # Each net up the chain is judged by its own arrival plus the new buffer's
  # delay, measured once on the nearest net. Timing each net in turn took
  # most of the warp's 68 minutes of clock tree stage in run r19.
  set late_index 0
  dict for {leaf_name registers} $late_leaves {
    set leaf [$block findNet $leaf_name]
    set mean [dict get $means [[clock_source $leaf] getName]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach inst $registers {
      lappend pins [get_pins [$inst getName]/CLK]
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set before [mean_arrival $pins]

    set candidates {}
    set candidate_arrivals {}
    set net $leaf
    for {set depth 0} {$depth < 20} {incr depth} {
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
      lappend candidates $net
      lappend candidate_arrivals [get_property [get_pins [$driver getName]/A] arrival_max_rise]
    }

    # A net whose driver stands beyond the reach would cross a partition
    # (the top's west channel registers on a net south-east of the warp
    # broke the slew limit in run r22)
    if { [info exists ::env(TCF_LATE_REACH_UM)] } {
      set reach [expr {$::env(TCF_LATE_REACH_UM) * [$block getDbUnitsPerMicron]}]
      set centre_x [expr {$sum_x / [llength $registers]}]
      set centre_y [expr {$sum_y / [llength $registers]}]
      set near_candidates {}
      set near_arrivals {}
      foreach candidate $candidates arrival $candidate_arrivals {
        foreach iterm [$candidate getITerms] {
          if { [$iterm isOutputSignal] } {
            lassign [[$iterm getInst] getLocation] x y
            if { abs($x - $centre_x) + abs($y - $centre_y) <= $reach } {
              lappend near_candidates $candidate
              lappend near_arrivals $arrival
            }
          }
        }
      }
      set candidates $near_candidates
      set candidate_arrivals $near_arrivals
    }
    if { [llength $candidates] == 0 } {
      continue
    }

    set buffer [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_L] "late_clock_buffer_$late_index"]
    set own_net [odb::dbNet_create $block "late_clock_$late_index"]
    $own_net setSigType CLOCK
    [$buffer findITerm Y] connect $own_net
    $buffer setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
    $buffer setPlacementStatus PLACED
    foreach inst $registers {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $own_net
    }

    [$buffer findITerm A] connect [lindex $candidates 0]
    estimate_parasitics -placement
    set buffer_delay [expr {[mean_arrival $pins] - [lindex $candidate_arrivals 0]}]

    # The three nets predicted nearest the mean are timed in turn, because
    # the wire from a net's driver to the buffer adds to the prediction
    # (registers left 110 ps late in the warp on the prediction alone, run r20)
    set predicted {}
    for {set index 0} {$index < [llength $candidates]} {incr index} {
      lappend predicted [list [expr {abs([lindex $candidate_arrivals $index] + $buffer_delay - $mean)}] $index]
    }
    set best_index 0
    set after [mean_arrival $pins]
    foreach item [lrange [lsort -real -index 0 $predicted] 0 2] {
      set index [lindex $item 1]
      if { $index == 0 } {
        continue
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $candidates $index]
      estimate_parasitics -placement
      set arrival [mean_arrival $pins]
      if { abs($arrival - $mean) < abs($after - $mean) } {
        set best_index $index
        set after $arrival
      }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $candidates $best_index]
    estimate_parasitics -placement
    set after [mean_arrival $pins]

    if { abs($after - $mean) < abs($before - $mean) } {
      incr late_index
    } else {
      [$buffer findITerm A] disconnect
      foreach inst $registers {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $leaf
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $own_net
      estimate_parasitics -placement
      set after $before
    }
    puts [format "post_cts: %d late registers of %s from %.1f to %.1f ps for a mean of %.1f ps" \
            [llength $registers] $leaf_name $before $after $mean]
  }
  detailed_placement {*}$placement_arguments
  estimate_parasitics -placement
}

# ==============================================================================
# Level's own clock steps
# ==============================================================================

if { [info exists ::env(TCF_CLOCK_TCL)] } {
  source $::env(TCF_CLOCK_TCL)
}

# ==============================================================================
# Scan order by clock arrival
# ==============================================================================

# Links placed by location alone run from early to late clock leaves, and in
# shift mode each such link needs the skew in hold buffers (2,747 of the
# top's 3,501 hold buffers fed scan inputs in run r19). Within each chain
# the flops are ordered from late to early arrival, in bins of this width,
# and by location within a bin. The first and last flop keep their places.
proc scan_link_load { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"
         && [string match SDF* [[[$iterm getInst] getMaster] getName]] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

if { [info exists ::env(TCF_SCAN_ORDER_BIN_PS)] } {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set bin $::env(TCF_SCAN_ORDER_BIN_PS)
  set row_band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

  # A chain of the level starts at a flop whose scan input no flop drives
  set next_of {}
  set starts {}
  foreach inst [$block getInsts] {
    if { ![string match SDF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    if { $output != "NULL" } {
      set next [scan_link_load $output]
      if { $next != "NULL" } {
        dict set next_of [$inst getName] $next
      }
    }
  }
  set linked [lmap inst [dict values $next_of] {$inst getName}]
  foreach name [dict keys $next_of] {
    if { $name ni $linked } {
      lappend starts [$block findInst $name]
    }
  }

  set moved 0
  foreach first $starts {
    set members [list $first]
    set inst $first
    while { [dict exists $next_of [$inst getName]] } {
      set inst [dict get $next_of [$inst getName]]
      lappend members $inst
    }
    if { [llength $members] < 4 } {
      continue
    }
    set middle [lrange $members 1 end-1]
    set last [lindex $members end]

    set keyed {}
    foreach inst $middle {
      set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      set slot [expr {-int(floor($arrival / $bin))}]
      lassign [$inst getLocation] x y
      set row [expr {$y / $row_band}]
      lappend keyed [list $slot $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {lindex $item 3}]

    # Relink: first, the ordered middle, last
    set chain [concat [list $first] $ordered [list $last]]
    foreach inst [lrange $chain 1 end] {
      [$inst findITerm SI] disconnect
    }
    set source [[$first findITerm QN] getNet]
    foreach inst [lrange $chain 1 end] {
      [$inst findITerm SI] connect $source
      set source [[$inst findITerm QN] getNet]
    }
    incr moved [llength $middle]
  }
  puts "post_cts: $moved flops of [llength $starts] chains ordered by clock arrival in $bin ps bins"
  estimate_parasitics -placement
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

# The memories' clock pins take a larger hold uncertainty during the repair,
# because their inputs lost up to 26 ps of hold from these estimates to
# sign-off, against 4 ps for 95% of the register inputs (run r24).
set memory_clock_inputs {}
if { [info exists ::env(TCF_MEMORY_HOLD_UNCERTAINTY_PS)] } {
  dict for {memory entries} $memory_pins {
    foreach entry $entries {
      set iterm [lindex $entry 0]
      lappend memory_clock_inputs [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set_clock_uncertainty -hold $::env(TCF_MEMORY_HOLD_UNCERTAINTY_PS) $memory_clock_inputs
  puts "post_cts: [llength $memory_clock_inputs] memory clock pins at $::env(TCF_MEMORY_HOLD_UNCERTAINTY_PS) ps of hold uncertainty"
}

repair_timing_helper {*}$repair_arguments

detailed_placement {*}$placement_arguments
estimate_parasitics -placement

# Constraints as committed for the stages after this one
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
if { [llength $memory_clock_inputs] > 0 } {
  unset_clock_uncertainty -hold $memory_clock_inputs
}
