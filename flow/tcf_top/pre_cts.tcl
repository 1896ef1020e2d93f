# ==============================================================================
# pre_cts.tcl : top clock gates split across the partitions
# ==============================================================================

source [file dirname [info script]]/../scripts/pre_cts.tcl

# A gate whose registers lie in the channels on both sides of a partition
# gets its tree's upper buffers at their centre, over the partition, where
# no cell can stand (DPL-0036 on the prev_* pin register's gate, whose
# registers sit beside the warp's north corners). Such a gate is cloned,
# and each copy clocks the registers on its own side.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [$inst getBBox]
  }
}

set split_gates 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if { $gated_net == "NULL" } {
    continue
  }
  set sinks {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x]
      incr sum_x $x
      incr sum_y $y
    }
  }
  if { [llength $sinks] < 2 } {
    continue
  }
  set centre_x [expr {$sum_x / [llength $sinks]}]
  set centre_y [expr {$sum_y / [llength $sinks]}]

  set covering "NULL"
  foreach box $partitions {
    if { $centre_x > [$box xMin] && $centre_x < [$box xMax]
         && $centre_y > [$box yMin] && $centre_y < [$box yMax] } {
      set covering $box
    }
  }
  if { $covering == "NULL" } {
    continue
  }

  set middle [expr {([$covering xMin] + [$covering xMax]) / 2}]
  set east_sinks {}
  set west_count 0
  foreach sink $sinks {
    if { [lindex $sink 1] > $middle } {
      lappend east_sinks [lindex $sink 0]
    } else {
      incr west_count
    }
  }
  if { [llength $east_sinks] == 0 || $west_count == 0 } {
    continue
  }

  set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_east"]
  set clone_net [odb::dbNet_create $block "[$gated_net getName]_east"]
  $clone_net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect $clone_net

  set sum_x 0
  set sum_y 0
  foreach iterm $east_sinks {
    $iterm disconnect
    $iterm connect $clone_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $east_sinks]}] [expr {$sum_y / [llength $east_sinks]}]
  $clone setPlacementStatus PLACED

  # The original keeps the west registers and moves to their centre
  set sum_x 0
  set sum_y 0
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
  }
  $gate setLocation [expr {$sum_x / $west_count}] [expr {$sum_y / $west_count}]
  puts "pre_cts: [$gate getName] split, [llength $east_sinks] registers east and $west_count west of its partition"
  incr split_gates
}
puts "pre_cts: $split_gates clock gates split across partitions"
