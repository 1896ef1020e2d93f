# ==============================================================================
# eco_top_timing.tcl : last timing and slew repair of the routed top on its extraction
# ==============================================================================

# Run on the routed top (TCF_ECO_START) with the flow's SPEF (TCF_ECO_SPEF).
# It resizes the drivers of pins over the slew limit, repairs setup and hold
# on the extracted parasitics with small margins, legalizes only the changed
# cells, destroys and reroutes only the nets they touch, and fills again.
# The clock tree, the partitions and every other cell stay where they are.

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

# ==============================================================================
# Slew: drivers sized up
# ==============================================================================

# Buffering on the routed top would put repeaters over the partitions (run
# r19), so each net with a pin over the limit gets a stronger driver of the
# same kind and threshold voltage: the next larger drive of its name
# (AND2x2 to AND2x4, BUFx3 to BUFx4), if the flow may use it.
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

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

set barred [get_lib_cells -quiet $::env(DONT_USE_CELLS)]
proc stronger { master } {
  if { ![regexp {^(.*x)([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> stem drive fast vt] } {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach cell [get_lib_cells -quiet "*/${stem}*_ASAP7_75t_${vt}"] {
    set name [get_name $cell]
    if { ![regexp "^[string map {. \\.} $stem](\[0-9\]+)f?_ASAP7_75t_${vt}\$" $name -> other] } { continue }
    if { $other <= $drive || $other >= $best_drive } { continue }
    set usable 1
    foreach cell_barred $::barred {
      if { [get_name $cell_barred] eq $name } { set usable 0 }
    }
    if { $usable } {
      set best $name
      set best_drive $other
    }
  }
  return $best
}

set sized 0
set seen [dict create]
foreach {pin_name slew} [slew_violators] {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if { $driver eq "" } {
    puts "eco: $pin_name ($slew ps) has no driving cell"
    continue
  }
  set name [get_full_name [get_cells -of_objects $driver]]
  if { [dict exists $seen $name] } { continue }
  dict set seen $name 1
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set target [stronger $master]
  if { $target eq "" } {
    puts "eco: no stronger cell for $name ($master) driving $pin_name ($slew ps)"
    continue
  }
  puts "eco: $name $master to $target for $pin_name ($slew ps)"
  replace_cell $name $target
  incr sized
}
puts "eco: $sized drivers sized up for slew"
report_state "after the sizing, on the extraction of the old drivers"

# ==============================================================================
# Setup, then hold
# ==============================================================================

# Buffer removal crashed a repair of the routed top (run r18), so it is
# left out, as after global routing.
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(TCF_ECO_SETUP_MARGIN) -skip_buffer_removal \
  -max_buffer_percent 1 -verbose
repair_timing -hold -hold_margin $::env(TCF_ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_masters $name] || [dict get $start_masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
report_state "after the repair, on estimated parasitics for the changed nets"
if { [llength $changed] > $::env(TCF_ECO_MAX_CELLS) } {
  utl::error FLW 950 "eco: [llength $changed] cells changed, more than $::env(TCF_ECO_MAX_CELLS)"
}

# Only the new and resized cells move
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ==============================================================================
# Routing of the touched nets
# ==============================================================================

set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_timing.rpt

# On the reloaded routed top, rerouting the touched nets alone met about
# 300 to 570 router violations in untouched wiring and stopped on DRT-1231
# (a scan enable pin without access point, exploration e1). With
# TCF_ECO_REROUTE = all, every signal and clock wire is destroyed, and the
# detailed router routes them again on the kept global routes.
if { $::env(TCF_ECO_REROUTE) eq "all" } {
  set destroyed 0
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial] } {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
  }
  puts "eco: wires of $destroyed nets destroyed, every net routed again"
} elseif { $::env(TCF_ECO_REROUTE) ne "touched" } {
  utl::error FLW 953 "eco: TCF_ECO_REROUTE is $::env(TCF_ECO_REROUTE), not all or touched"
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_timing_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
if { ![design_is_routed] } {
  utl::error FLW 951 "eco: nets are left unrouted"
}

# ==============================================================================
# Fill and supplies
# ==============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
