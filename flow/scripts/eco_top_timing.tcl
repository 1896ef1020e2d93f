# ==============================================================================
# eco_top_timing.tcl : threshold-voltage swaps on the routed top
# ==============================================================================

# Run on the routed top (TCF_ECO_START) with the flow's SPEF (TCF_ECO_SPEF).
# Every change is a swap between the R, L and SL flavours of one cell, whose
# layouts differ only in the implant layers, so every wire and parasitic
# stays as it is and no net is routed again. Rerouting the reloaded top met
# hundreds of router violations in untouched wiring and stopped on DRT-1231
# (explorations e1 and e3).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(TCF_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. tcf_top pre_final_report.tcl]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ==============================================================================
# Constraints on the extracted parasitics
# ==============================================================================

# The port budgets count from the clock arrivals, so the SPEF is read before
# the SDC, and again after it for the SDC's output loads.
proc read_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TCF_ECO_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc [lindex $::env(TCF_SDC_FILES) 0]
read_parasitics

# Shift paths are repaired too, as after the tree
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

proc report_state { label } {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators -digits 1
}
report_state "before"

set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [$inst getMaster]
}

# ==============================================================================
# Flavours
# ==============================================================================

set flavours {R L SL}
set barred [get_lib_cells -quiet $::env(DONT_USE_CELLS)]
set barred_names [lmap cell $barred {get_name $cell}]

# The flavour one step faster (+1) or slower (-1) than the cell's own, if
# the flow may use it
proc flavour_step { master_name step } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] } {
    return ""
  }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if { $index < 0 || $index >= [llength $::flavours] } {
    return ""
  }
  set target $stem[lindex $::flavours $index]
  if { $target in $::barred_names || [[ord::get_db] findMaster $target] == "NULL" } {
    return ""
  }
  return $target
}

proc pin_shapes { master } {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# A swap that would move a pin or change the cell's size needs new routing
proc check_same_layout { inst old_master } {
  set new_master [$inst getMaster]
  if { [$new_master getWidth] != [$old_master getWidth]
       || [$new_master getHeight] != [$old_master getHeight]
       || [pin_shapes $new_master] ne [pin_shapes $old_master] } {
    utl::error FLW 958 "eco: [$inst getName] changed from [$old_master getName] to\
      [$new_master getName], whose layout differs"
  }
}

proc swap_flavour { inst step } {
  set target [flavour_step [[$inst getMaster] getName] $step]
  if { $target eq "" } {
    return 0
  }
  replace_cell [$inst getName] $target
  return 1
}

# ==============================================================================
# Slew: faster drivers
# ==============================================================================

proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { [regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin slew] } {
      lappend pins $pin $slew
    } elseif { $line ne "" && $line ne "max slew" && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
               && ![regexp {^-+$} $line] } {
      utl::error FLW 952 "eco: unread line in the slew report: $line"
    }
  }
  return $pins
}

set seen [dict create]
foreach {pin_name slew} [slew_violators] {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if { $driver eq "" } {
    puts "eco: $pin_name ($slew ps) has no driving cell"
    continue
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  if { [dict exists $seen $name] } {
    continue
  }
  dict set seen $name 1
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  while { [swap_flavour $inst 1] } {}
  puts "eco: $name $old to [[$inst getMaster] getName] for $pin_name ($slew ps)"
}
report_state "after the slew swaps"

# ==============================================================================
# Setup: faster flavours on the failing paths
# ==============================================================================

set setup_margin $::env(TCF_ECO_SETUP_MARGIN)
set hold_margin $::env(TCF_ECO_HOLD_MARGIN)

# Pins and cells of each failing path, all read before any other timing
# query, because a query or a swap leaves the path objects stale (a crash
# in Path::vertex). Clock network pins carry their clocks and are left out,
# so the tree is never touched.
proc failing_plans { kind margin } {
  set raw {}
  foreach path_end [failing_ends $kind $margin] {
    lappend raw [$path_end pin] [[$path_end path] pins]
  }
  set plans {}
  foreach {endpoint pins} $raw {
    set insts {}
    foreach pin $pins {
      set inst [$pin instance]
      if { [$inst parent] eq "NULL" || $inst in $insts || $inst eq [$endpoint instance] } {
        continue
      }
      if { [get_property $pin clocks] ne "" } {
        continue
      }
      lappend insts $inst
    }
    lappend plans [list $endpoint $insts]
  }
  return $plans
}

proc failing_ends { kind margin } {
  if { $kind eq "max" } {
    return [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
              -slack_max [expr {$margin - 0.001}]]
  }
  return [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [expr {$margin - 0.001}]]
}

# A swap is kept only while every pin of the cell keeps the other check's
# margin
proc other_check_holds { inst kind margin } {
  set property [expr {$kind eq "max" ? "slack_min" : "slack_max"}]
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin $property]
    if { $slack ne "INF" && $slack ne "" && $slack < $margin } {
      return 0
    }
  }
  return 1
}

# Cells on each failing path move one flavour in the given direction, one at
# a time from the endpoint back, until the path meets its margin
proc repair_paths { kind margin other_margin step } {
  set swaps 0
  for { set round 0 } { $round < $::env(TCF_ECO_ROUNDS) } { incr round } {
    set plans [failing_plans $kind $margin]
    if { $plans eq {} } {
      break
    }
    set progress 0
    foreach plan $plans {
      lassign $plan endpoint insts
      set property [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
      if { [get_property $endpoint $property] >= $margin } {
        continue
      }
      foreach sta_inst [lreverse $insts] {
        set inst [sta::sta_to_db_inst $sta_inst]
        if { [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] && $kind eq "max" } {
          continue
        }
        set old [$inst getMaster]
        if { ![swap_flavour $inst $step] } {
          continue
        }
        if { ![other_check_holds $sta_inst $kind $other_margin] } {
          replace_cell [$inst getName] [$old getName]
          continue
        }
        puts "eco: $kind [get_full_name $endpoint]: [$inst getName] [$old getName] to [[$inst getMaster] getName]"
        incr swaps
        incr progress
        if { [get_property $endpoint $property] >= $margin } {
          break
        }
      }
    }
    if { !$progress } {
      break
    }
  }
  return $swaps
}

set setup_swaps [repair_paths max $setup_margin $hold_margin 1]
report_state "after $setup_swaps setup swaps"

# ==============================================================================
# Hold: slower flavours on the failing paths
# ==============================================================================

set hold_swaps [repair_paths min $hold_margin $setup_margin -1]
report_state "after $hold_swaps hold swaps"

# After a swap in the clock tree the timer's incremental state can read
# false setup slack (-1406.8 ps in exploration e4, where a new session and
# sign-off read +6.5 ps), and sta::network_changed left every path
# unconstrained (exploration e5). The stage's result is therefore judged by
# the final report's new session and by sign-off, not by this session.

# A capture register that hangs late on its leaf can be short of hold where
# every slower flavour on the data path would break setup (run r26: the
# frame counter behind a long clock wire). The buffers of its clock path,
# from the leaf up to the first clock gate, then take a faster flavour one
# at a time, each only if every register and partition that it clocks keeps
# the setup margin at its inputs and the hold margin at its outputs.
proc clock_sinks { driver } {
  set sinks {}
  set front [list $driver]
  while { $front ne {} && [llength $sinks] <= $::env(TCF_ECO_MAX_CLOCK_SINKS) } {
    set next {}
    foreach pin $front {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set inst [$load instance]
        set master [[sta::sta_to_db_inst $inst] getMaster]
        if { [$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]) } {
          lappend sinks $inst
        } else {
          lappend next {*}[get_pins -of_objects $inst -filter "direction == output"]
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc clock_fanout_keeps_margins { driver } {
  set sinks [clock_sinks $driver]
  if { [llength $sinks] > $::env(TCF_ECO_MAX_CLOCK_SINKS) } {
    return 0
  }
  foreach sink $sinks {
    foreach pin [get_pins -of_objects $sink] {
      set direction [get_property $pin direction]
      set property [expr {$direction eq "output" ? "slack_min" : "slack_max"}]
      set margin [expr {$direction eq "output" ? $::hold_margin : $::setup_margin}]
      set slack [get_property $pin $property]
      if { $slack ne "INF" && $slack ne "" && $slack < $margin } {
        return 0
      }
    }
  }
  return 1
}

set leaf_swaps 0
foreach plan [failing_plans min $hold_margin] {
  set endpoint [lindex $plan 0]
  set capture [$endpoint instance]
  if { [$capture parent] eq "NULL" } {
    continue
  }
  set pin [get_pins -of_objects $capture -filter "is_register_clock"]
  while { $pin ne "" && [get_property $endpoint slack_min] < $hold_margin } {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if { $driver eq "" } {
      break
    }
    set buffer [sta::sta_to_db_inst [$driver instance]]
    if { $buffer == "NULL" || [[$buffer getMaster] isSequential] || [[$buffer getMaster] isBlock] } {
      break
    }
    set before [get_property $endpoint slack_min]
    set old [$buffer getMaster]
    if { [swap_flavour $buffer 1] } {
      if { [get_property $endpoint slack_min] <= $before || ![clock_fanout_keeps_margins $driver] } {
        replace_cell [$buffer getName] [$old getName]
      } else {
        puts "eco: min [get_full_name $endpoint]: clock [$buffer getName] [$old getName] to [[$buffer getMaster] getName]"
        incr leaf_swaps
        continue
      }
    }
    set pin [lindex [get_pins -of_objects [$driver instance] -filter "direction == input"] 0]
  }
}
report_state "after $leaf_swaps clock swaps"

# ==============================================================================
# Changed cells
# ==============================================================================

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_masters $name] } {
    utl::error FLW 959 "eco: new cell $name"
  }
  set old_master [dict get $start_masters $name]
  if { $old_master ne [$inst getMaster] } {
    check_same_layout $inst $old_master
    puts "eco: changed $name [$old_master getName] to [[$inst getMaster] getName]"
    incr changed
  }
}
puts "eco: $changed cells swapped"
if { $changed > $::env(TCF_ECO_MAX_CELLS) } {
  utl::error FLW 950 "eco: $changed cells changed, more than $::env(TCF_ECO_MAX_CELLS)"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
