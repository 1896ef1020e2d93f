# ==============================================================================
# loop_density_bad.tcl : bank with cells crowded beside the loop
# ==============================================================================

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]

# The gates that select the memories' write data are loop logic, so six
# buffers are stacked on each. The buffers in front of the memory pins stand
# in bins that the memories' halos leave too small to judge, so the search
# goes back through them.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

set gates {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![string match wdata_in* [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set gate [driver_of [$iterm getNet]]
    while { $gate != "NULL" && [regexp {^(BUF|HB)} [[$gate getMaster] getName]] } {
      set gate [driver_of [[$gate findITerm A] getNet]]
    }
    if { $gate != "NULL" && ![string match TIE* [[$gate getMaster] getName]] } {
      dict set gates [$gate getName] [$gate getLocation]
    }
  }
}
if { [dict size $gates] == 0 } {
  error "loop_density_bad: no gate selects a memory's write data"
}

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count 0
dict for {name spot} $gates {
  for {set k 0} {$k < 6} {incr k} {
    set buffer [odb::dbInst_create $block $master "crowd_$count"]
    $buffer setLocation {*}$spot
    $buffer setPlacementStatus PLACED
    incr count
  }
}
puts "loop_density_bad: $count buffers on [dict size $gates] write data gates"
write_db $::env(BAD_OUTPUT)
