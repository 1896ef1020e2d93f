# ==============================================================================
# post_global_route.tcl : timing repair and warp detours on global routes
# ==============================================================================

# ==============================================================================
# Timing repair
# ==============================================================================

# Timing alone is repaired on the global routes. The slew repair put its
# buffers over the partitions, and eleven of them found no site even within
# the top's wide displacement (DPL-0036, run r19). Buffer removal crashed
# this repair on the routed top (a segmentation fault in UnbufferMove, run
# r18), so it is left out too. A repair after the detours below stopped on
# an inconsistent parasitics state (EST-0104), so it runs ahead of them.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup_margin $::env(TCF_GRT_SETUP_MARGIN) -hold_margin $::env(TCF_GRT_HOLD_MARGIN) \
  -max_buffer_percent 5 -skip_buffer_removal -verbose

# ==============================================================================
# Nets round the warp
# ==============================================================================

# The partitions hold M1 to M6 and the top's M7 runs north to south, so a net
# with pins in the channels on both sides of the warp is routed round the
# warp's south edge, while the repair buffered it on a straight line over
# the warp. Its buffers then stood at the channel ends of an unbuffered
# detour (18 pins over the slew limit in run r22, up to 640 ps). Each such
# net whose slew on the global routes is over the threshold gets a chain of
# buffers along the detour: along its channel, through the rows south of the
# warp, and up the far channel.
proc detour_geometry { block } {
  set warp "NULL"
  set banks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "tcf_warp" } {
      set warp $inst
    } elseif { [[$inst getMaster] isBlock] } {
      lappend banks $inst
    }
  }
  set box [$warp getBBox]
  set west_edge [[$block getCoreArea] xMin]
  set east_edge [[$block getCoreArea] xMax]
  foreach bank $banks {
    set bank_box [$bank getBBox]
    if { [$bank_box xMax] <= [$box xMin] } {
      set west_edge [expr {max($west_edge, [$bank_box xMax])}]
    } elseif { [$bank_box xMin] >= [$box xMax] } {
      set east_edge [expr {min($east_edge, [$bank_box xMin])}]
    }
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  return [dict create x_min [$box xMin] x_max [$box xMax] y_min [$box yMin] \
            west_x [expr {($west_edge + [$box xMin]) / 2}] \
            east_x [expr {([$box xMax] + $east_edge) / 2}] \
            corridor_y [expr {[$box yMin] - 4 * $row_height}]]
}

proc detour_side { geometry x } {
  if { $x < [dict get $geometry x_min] } {
    return west
  } elseif { $x > [dict get $geometry x_max] } {
    return east
  }
  return middle
}

# Point at a distance along a path of corner points
proc detour_point { corners distance } {
  for {set index 1} {$index < [llength $corners]} {incr index} {
    lassign [lindex $corners [expr {$index - 1}]] x0 y0
    lassign [lindex $corners $index] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if { $distance <= $length && $length > 0 } {
      set share [expr {double($distance) / $length}]
      return [list [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $corners end]
}

if { [info exists ::env(TCF_DETOUR_SLEW_PS)] } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set geometry [detour_geometry $block]
  set step [expr {$::env(TCF_DETOUR_STEP_UM) * [$block getDbUnitsPerMicron]}]
  set data_master [$db findMaster BUFx6f_ASAP7_75t_L]
  set clock_master [$db findMaster BUFx8_ASAP7_75t_L]

  estimate_parasitics -global_routing
  set detours {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set driver "NULL"
    set sides [dict create west {} east {} middle {}]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        continue
      }
      if { [$iterm isOutputSignal] } {
        set driver [list $iterm $x $y [detour_side $geometry $x]]
      } else {
        dict lappend sides [detour_side $geometry $x] [list $iterm $x $y]
      }
    }
    if { $driver == "NULL" || [lindex $driver 3] eq "middle" } {
      continue
    }
    set far_side [expr {[lindex $driver 3] eq "west" ? "east" : "west"}]
    if { [llength [dict get $sides $far_side]] == 0 } {
      continue
    }
    set worst 0.0
    foreach load [dict get $sides $far_side] {
      set iterm [lindex $load 0]
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if { $worst > $::env(TCF_DETOUR_SLEW_PS) } {
      lappend detours [list $net $driver [dict get $sides $far_side] $far_side $worst]
    }
  }

  set detour_index 0
  set buffers 0
  foreach detour $detours {
    lassign $detour net driver loads far_side worst
    lassign $driver driver_iterm driver_x driver_y driver_side
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set far_x [expr {$sum_x / [llength $loads]}]
    set far_y [expr {$sum_y / [llength $loads]}]
    set near_channel [dict get $geometry ${driver_side}_x]
    set far_channel [dict get $geometry ${far_side}_x]
    set corridor [dict get $geometry corridor_y]
    set corners [list [list $driver_x $driver_y] [list $near_channel $driver_y] \
                   [list $near_channel $corridor] [list $far_channel $corridor] \
                   [list $far_channel $far_y] [list $far_x $far_y]]
    set length 0
    for {set index 1} {$index < [llength $corners]} {incr index} {
      lassign [lindex $corners [expr {$index - 1}]] x0 y0
      lassign [lindex $corners $index] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set count [expr {max(1, int(ceil(double($length) / $step)) - 1)}]

    set master $data_master
    if { [$net getSigType] eq "CLOCK" } {
      set master $clock_master
    }
    set input $net
    for {set stage 1} {$stage <= $count} {incr stage} {
      lassign [detour_point $corners [expr {$length * $stage / ($count + 1)}]] x y
      set buffer [odb::dbInst_create $block $master "detour_buffer_${detour_index}_$stage"]
      set output [odb::dbNet_create $block "detour_${detour_index}_$stage"]
      $output setSigType [$net getSigType]
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input $output
      incr buffers
    }
    foreach load $loads {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $input
    }
    puts [format "post_global_route: %s, %.1f ps at %d loads %s of the warp, %d buffers over %.1f um" \
            [$net getName] $worst [llength $loads] $far_side $count [expr {double($length) / [$block getDbUnitsPerMicron]}]]
    incr detour_index
  }
  global_connect
  puts "post_global_route: $detour_index nets round the warp, $buffers buffers"
}

# ==============================================================================
# Legalization and routes
# ==============================================================================

set placement_arguments {}
if { [info exists ::env(TCF_DETAIL_PLACEMENT_ARGS)] } {
  set placement_arguments $::env(TCF_DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_arguments
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_timing.rpt

estimate_parasitics -global_routing
puts "post_global_route: after the repair and the detours"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
