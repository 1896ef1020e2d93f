# ==============================================================================
# eco_warp_hold.tcl : hold repair of the routed warp on its extraction
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(TCF_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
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

set memory_clock_inputs {}
foreach pin [all_registers -clock_pins] {
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    lappend memory_clock_inputs $pin
  }
}
set_clock_uncertainty -hold $::env(TCF_MEMORY_HOLD_UNCERTAINTY_PS) $memory_clock_inputs
puts "eco: [llength $memory_clock_inputs] memory clock pins at $::env(TCF_MEMORY_HOLD_UNCERTAINTY_PS) ps of hold uncertainty"

proc report_hold { } {
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1
  }
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}
report_hold

# ==============================================================================
# Repair
# ==============================================================================

set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_hold_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
if { ![design_is_routed] } {
  utl::error FLW 930 "eco: nets are left unrouted"
}

# ==============================================================================
# Fill and supplies
# ==============================================================================

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
