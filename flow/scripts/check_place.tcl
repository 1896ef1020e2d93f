# ==============================================================================
# check_place.tcl : constraint, macro and supply checks after placement
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(RESULTS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set failures {}
set report   [open $::env(TCF_REPORT) w]

proc note { text } {
  global report
  puts $text
  puts $report $text
}

# ==============================================================================
# Constraints as committed
# ==============================================================================

# Every mode file is read on its own netlist state, and each warning that a
# name matched nothing counts as a failure.
set sdc_file $::env(TCF_CHECK_SDC)
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
puts $sdc_messages

set unmatched 0
foreach line [split $sdc_messages "\n"] {
  if { [regexp {not found|matched nothing|no objects|no valid objects} $line] } {
    incr unmatched
    note "unmatched: $line"
  }
}
if { $unmatched > 0 } {
  lappend failures "$unmatched SDC names match nothing in $sdc_file"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift. For this check only, the
# constant moves from the port to the flops' own SE pins.
if { $::env(TCF_CHECK_MODE) eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
# The reset pins carry no clock, so the synchronizer first stages that
# their set_max_delay bounds are listed too. Those are let through when
# every path into them starts at a reset pin.
set asynchronous_pins {}
if { [info exists reset_ports] } {
  foreach port $reset_ports {
    lappend asynchronous_pins [get_full_name $port]
  }
}

proc bounded_by_reset { pin_name } {
  global asynchronous_pins
  set pins [get_pins -quiet $pin_name]
  if { [llength $asynchronous_pins] == 0 || [llength $pins] == 0 } {
    return 0
  }
  foreach start [get_fanin -to $pins -startpoints_only -flat] {
    if { [get_full_name $start] ni $asynchronous_pins } {
      return 0
    }
  }
  return 1
}

set unconstrained 0
set bounded 0
foreach line [split $setup_messages "\n"] {
  if { [regexp {^Warning: There (?:is|are) (\d+) (unconstrained endpoint|unclocked register)} $line -> count kind] } {
    incr unconstrained $count
    note $line
  } elseif { [string trim $line] ne "" } {
    if { [bounded_by_reset [string trim $line]] } {
      incr bounded
      note "  [string trim $line] (bounded from a reset pin)"
    } else {
      note "  $line"
    }
  }
}
set unconstrained [expr {$unconstrained - $bounded}]
if { $unconstrained > 0 } {
  lappend failures "$unconstrained unconstrained endpoints or unclocked registers under $sdc_file"
}

# ==============================================================================
# Macros
# ==============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  # At the top, place_macro puts each partition's pins on the routing tracks,
  # a few nanometres off the site grid. Rows stop a 1 um halo short of it.
  set site [[lindex [$block getRows] 0] getSite]
  if { $::env(TCF_FLOORPLAN) ne "top" && ([$box xMin] - [$core xMin]) % [$site getWidth] != 0 } {
    lappend failures "macro $name is off the site grid"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set first  [[lindex $macros $i] getBBox]
    set second [[lindex $macros $j] getBBox]
    if { [$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
         && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax] } {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ==============================================================================
# Supplies
# ==============================================================================

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr floating
      if { $floating <= 10 } {
        note "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if { $floating > 0 } {
  lappend failures "$floating supply pins unconnected"
}

foreach supply {VDD VSS} {
  set term [$block findBTerm $supply]
  if { $term == "NULL" || [llength [$term getBPins]] == 0 } {
    lappend failures "no $supply pins on the partition edge"
  }
}

# ==============================================================================
# Figures
# ==============================================================================

estimate_parasitics -placement

set cell_count 0
set slvt_count 0
set cell_area  0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { [string match TAPCELL* [$master getName]] } {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if { [string match *_SL [$master getName]] } {
    incr slvt_count
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

note [format "sdc               %s" $sdc_file]
note [format "cells             %d" $cell_count]
note [format "cell_area_um2     %.1f" $cell_area]
note [format "macro_area_um2    %.1f" $macro_area]
note [format "core_um           %.2f x %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
note [format "utilization_pct   %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
note [format "slvt_share_pct    %.1f" [expr {100.0 * $slvt_count / max(1, $cell_count)}]]
foreach corner {slow fast} {
  note [format "wns_%s_ps        %.1f" $corner [sta::worst_slack -corner $corner -max]]
  note [format "tns_%s_ps        %.1f" $corner [sta::total_negative_slack -corner $corner -max]]
}
note [format "hold_fast_ps      %.1f" [sta::worst_slack -corner fast -min]]

report_checks -corner slow -path_delay max -format full_clock_expanded -digits 1 > $::env(TCF_REPORT).path

if { [llength $failures] > 0 } {
  foreach failure $failures {
    note "FAIL: $failure"
  }
  close $report
  exit 1
}
note "check_place: passed"
close $report
