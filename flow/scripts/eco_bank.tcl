# ==============================================================================
# eco_bank.tcl : replace rule patched into the routed bank
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(TCF_ECO_START)
read_sdc $::env(TCF_ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

set new_insts {}
set new_nets  {}

# ==============================================================================
# Lookup
# ==============================================================================

# Named nets of the synthesized netlist. The flow removes synthesis buffers,
# and with them the buffered names (own_slot, live), so a name missing from
# the database is followed back through buffers to the net that survived.
set synth_driver [dict create]
set netlist [open $::env(TCF_ECO_BASE_NETLIST)]
set cell_type ""
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s+(\w+_ASAP7_75t_[A-Z]+)\s+\S+\s+\($} $line -> type] } {
    set cell_type $type
    set cell_pins [dict create]
  } elseif { $cell_type ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net] } {
    dict set cell_pins $pin [string trim [string trimleft [string trim $net] \\]]
  } elseif { $cell_type ne "" && [regexp {^\s+\);} $line] } {
    if { [dict exists $cell_pins Y] } {
      dict set synth_driver [dict get $cell_pins Y] [list $cell_type $cell_pins]
    }
    set cell_type ""
  }
}
close $netlist

proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc signal_net { name } {
  global block synth_driver
  set wanted $name
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$block findNet [db_name $name]]
    if { $net != "NULL" } {
      return $net
    }
    if { ![dict exists $synth_driver $name] } {
      utl::error FLW 911 "eco: $wanted has no driver in the synthesized netlist"
    }
    lassign [dict get $synth_driver $name] type pins
    if { ![string match BUF* $type] } {
      utl::error FLW 912 "eco: $wanted is driven by $type and is not in the database"
    }
    set name [dict get $pins A]
  }
  utl::error FLW 913 "eco: $wanted is behind more than eight buffers"
}

proc register { name } {
  global block
  set inst [$block findInst [db_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 914 "eco: register $name is not in the database"
  }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 915 "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# ==============================================================================
# New cells
# ==============================================================================

proc new_net { name } {
  global block new_nets
  set net [odb::dbNet_create $block $name]
  lappend new_nets $net
  return $net
}

# One cell: master, name, then pin and net pairs, the output last
proc add_cell { master name args } {
  global block db new_insts
  set cell_master [$db findMaster $master]
  if { $cell_master == "NULL" } {
    utl::error FLW 916 "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  lappend new_insts $inst
  return $inst
}

# ==============================================================================
# Fill out, incremental routing in
# ==============================================================================

remove_fillers
global_route -start_incremental

# ==============================================================================
# BANK_CTRL bit 28
# ==============================================================================

# The new flop joins the leaf of the BANK_CTRL gated clock that clocks its
# neighbour conf_down[7], and loads on the same writes with reset value 0.
set neighbour   [register {u_config.conf_down[7]$_SDFF_PP0_}]
set reset_flop  [register {reset$_DFF_P_}]
set wdata_port  [$block findBTerm {cfg_wdata[28]}]
set wdata_net   [$wdata_port getNet]
if { $wdata_net == "NULL" } {
  set wdata_net [odb::dbNet_create $block {cfg_wdata[28]}]
  $wdata_port connect $wdata_net
}

set enable_d [new_net eco_replace_enable_d]
add_cell AND2x2_ASAP7_75t_L eco_replace_enable_load \
  A [pin_net $reset_flop QN] B $wdata_net Y $enable_d

set enable_n [new_net eco_replace_enable_n]
set enable_flop [add_cell SDFHx1_ASAP7_75t_L {u_config.replace_enable$_SDFF_PP0_} \
  CLK [pin_net $neighbour CLK] D $enable_d SE [pin_net $neighbour SE] QN $enable_n]

# ==============================================================================
# Scan chain
# ==============================================================================

# The new flop goes into the neighbour's chain right after it. The link
# keeps any hold buffers that the flow put between the neighbour and the
# next scan input, which the new flop now takes.
proc scan_input_after { net } {
  for {set depth 0} {$depth < 16} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { [string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI" } {
        return $iterm
      }
      if { [regexp {^(BUF|HB)} $master] } {
        set next [pin_net [$iterm getInst] Y]
      }
    }
    if { $next == "NULL" } {
      break
    }
    set net $next
  }
  utl::error FLW 917 "eco: no scan input follows [$net getName]"
}

set next_scan_input [scan_input_after [pin_net $neighbour QN]]
set scan_link [$next_scan_input getNet]
$next_scan_input disconnect
[$enable_flop findITerm SI] connect $scan_link
$next_scan_input connect $enable_n
puts "eco: scan chain [$neighbour getName] -> [$enable_flop getName] -> [[$next_scan_input getInst] getName]"

# ==============================================================================
# BANK_CTRL read data
# ==============================================================================

# Bit 28 reads the new flop at address 0 and the drop count at address 1
set read_flop [register {u_config.cfg_rdata[28]$_SDFF_PN0_}]
set read_d    [[$read_flop findITerm D] getNet]
set address_low  [new_net eco_ctrl_address_low]
set address_high [new_net eco_ctrl_address_high]
set enable       [new_net eco_replace_enable]
set read_ctrl    [new_net eco_ctrl_read_28]

add_cell AND4x1_ASAP7_75t_L eco_ctrl_address_low_gate \
  A [pin_net [register {u_config.access_addr[0]$_DFF_P_}] QN] \
  B [pin_net [register {u_config.access_addr[1]$_DFF_P_}] QN] \
  C [pin_net [register {u_config.access_addr[2]$_DFF_P_}] QN] \
  D [pin_net [register {u_config.access_addr[3]$_DFF_P_}] QN] Y $address_low
add_cell AND4x1_ASAP7_75t_L eco_ctrl_address_high_gate \
  A [pin_net [register {u_config.access_addr[4]$_DFF_P_}] QN] \
  B [pin_net [register {u_config.access_addr[5]$_DFF_P_}] QN] \
  C [pin_net [register {u_config.access_addr[6]$_DFF_P_}] QN] \
  D [pin_net [register {u_config.access_addr[7]$_DFF_P_}] QN] Y $address_high
add_cell INVx1_ASAP7_75t_L eco_replace_enable_inverter A $enable_n Y $enable

[$read_flop findITerm D] disconnect
[$read_flop findITerm D] connect $read_ctrl
add_cell AO31x2_ASAP7_75t_L eco_ctrl_read_28_gate \
  A1 $address_low A2 $address_high A3 $enable B $read_d Y $read_ctrl

# ==============================================================================
# Replace select per slot
# ==============================================================================

# Splat kind and enable, both from flops
set kind_0_n [pin_net [register {b2_kind[0]$_DFF_P_}] QN]
set kind_1_n [pin_net [register {b2_kind[1]$_DFF_P_}] QN]
set splat_enabled_n [new_net eco_splat_enabled_n]
add_cell NAND3x1_ASAP7_75t_L eco_splat_enabled_gate \
  A $kind_0_n B $kind_1_n C $enable Y $splat_enabled_n

# Window match of each slot, in both polarities
set match    {}
set match_n  {}
for {set slot 0} {$slot < 2} {incr slot} {
  set live      [signal_net "live\[$slot\]"]
  set in_window [signal_net "in_window\[$slot\]"]
  set high [new_net eco_match_${slot}]
  set low  [new_net eco_match_${slot}_n]
  add_cell AND2x2_ASAP7_75t_L eco_match_${slot}_gate A $live B $in_window Y $high
  add_cell NAND2x1_ASAP7_75t_L eco_match_${slot}_n_gate A $live B $in_window Y $low
  lappend match   $high
  lappend match_n $low
}

# Confidence compare as a tree of greater (g) and greater-or-equal (p)
# terms, because a ripple of majority cells over the eight bits put the
# compare 34 ps behind the loop at sign-off. The splat's bits come inverted
# from the b2_conf flops' QN, so each bit takes one gate. The levels
# alternate AOI and OAI, and the root gives the inverse, "not higher".
proc compare_level { slot level greater equal_or_greater inverting } {
  set next_greater {}
  set next_equal   {}
  set cell [expr {$inverting ? "AOI21x1_ASAP7_75t_L" : "OAI21x1_ASAP7_75t_L"}]
  set count [llength $greater]
  for {set low 0} {$low < $count} {incr low 2} {
    set high [expr {$low + 1}]
    set pair [expr {$low / 2}]
    set g_low  [lindex $greater $low]
    set g_high [lindex $greater $high]
    set p_high [lindex $equal_or_greater $high]
    set p_low  [lindex $equal_or_greater $low]
    set g [new_net eco_compare_${slot}_g${level}_${pair}]
    add_cell $cell eco_compare_${slot}_g${level}_${pair}_gate A1 $p_high A2 $g_low B $g_high Y $g
    lappend next_greater $g
    # The lowest group needs no greater-or-equal term
    if { $pair > 0 } {
      set p [new_net eco_compare_${slot}_p${level}_${pair}]
      add_cell $cell eco_compare_${slot}_p${level}_${pair}_gate A1 $p_high A2 $p_low B $g_high Y $p
      lappend next_equal $p
    } else {
      lappend next_equal {}
    }
  }
  return [list $next_greater $next_equal]
}

set replace_net {}
set keep_net    {}
for {set slot 0} {$slot < 2} {incr slot} {
  set other [expr {1 - $slot}]

  # Bit terms: g = a & ~b, p = a | ~b, with ~a from the flop
  set greater {}
  set equal_or_greater {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set splat_n   [pin_net [register "b2_conf\[$bit\]\$_DFF_P_"] QN]
    set slot_conf [signal_net "own_slot\[[expr {32 * $slot + 4 + $bit}]\]"]
    set g [new_net eco_compare_${slot}_g0_${bit}]
    add_cell NOR2x1_ASAP7_75t_L eco_compare_${slot}_g0_${bit}_gate A $splat_n B $slot_conf Y $g
    lappend greater $g
    if { $bit > 0 } {
      set p [new_net eco_compare_${slot}_p0_${bit}]
      add_cell NAND2x1_ASAP7_75t_L eco_compare_${slot}_p0_${bit}_gate A $splat_n B $slot_conf Y $p
      lappend equal_or_greater $p
    } else {
      lappend equal_or_greater {}
    }
  }
  set inverting 1
  for {set level 1} {$level <= 3} {incr level} {
    lassign [compare_level $slot $level $greater $equal_or_greater $inverting] greater equal_or_greater
    set inverting [expr {!$inverting}]
  }
  # After three levels the root is inverted: not higher
  set not_higher [lindex $greater 0]

  # Replace and keep selects
  set qualified   [new_net eco_replace_${slot}_qualified]
  set qualified_n [new_net eco_replace_${slot}_qualified_n]
  add_cell NOR2x1_ASAP7_75t_L eco_replace_${slot}_qualified_gate A $not_higher B $splat_enabled_n Y $qualified
  add_cell OR2x2_ASAP7_75t_L eco_replace_${slot}_qualified_n_gate A $not_higher B $splat_enabled_n Y $qualified_n

  set replace [new_net eco_replace_${slot}]
  set keep    [new_net eco_keep_${slot}]
  add_cell AND3x4_ASAP7_75t_L eco_replace_${slot}_gate \
    A $qualified B [lindex $match $slot] C [lindex $match_n $other] Y $replace
  add_cell OR3x4_ASAP7_75t_L eco_keep_${slot}_gate \
    A $qualified_n B [lindex $match_n $slot] C [lindex $match $other] Y $keep
  lappend replace_net $replace
  lappend keep_net    $keep
}

# ==============================================================================
# Range select on the write data
# ==============================================================================

# On a replace the merged word is selected, so its range field is the
# splat's range. Each range bit of write_slot gets a select after its
# driver, which keeps the routed fan-out to the memories and the forwarding
# register as it is.
for {set slot 0} {$slot < 2} {incr slot} {
  for {set bit 0} {$bit < 18} {incr bit} {
    set word_bit [expr {32 * $slot + 12 + $bit}]
    set write_net [signal_net "u_splat.result\[$word_bit\]"]
    set driver [driver_of $write_net]
    if { $driver == "NULL" } {
      utl::error FLW 918 "eco: write data bit $word_bit has no driver"
    }
    set merged [new_net eco_write_${slot}_${bit}_merged]
    $driver disconnect
    $driver connect $merged
    add_cell AO22x2_ASAP7_75t_L eco_write_${slot}_${bit}_select \
      A1 [lindex $replace_net $slot] A2 [signal_net "b2_range\[$bit\]"] \
      B1 [lindex $keep_net $slot] B2 $merged Y $write_net
  }
}

puts "eco: [llength $new_insts] cells added"

# ==============================================================================
# Placement
# ==============================================================================

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean of what it connects to: the driver of
# each input and the loads of its output. Cells that connect only to other
# new cells take their place from those on later passes.
proc anchor { inst placed } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if { [$other getInst] == $inst } {
        continue
      }
      if { [$iterm isOutputSignal] || [$other isOutputSignal] } {
        lappend others [$other getInst]
      }
    }
    foreach other $others {
      if { [dict exists $placed [$other getName]] } {
        lassign [dict get $placed [$other getName]] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set placed [dict create]
set locked {}
foreach inst [$block getInsts] {
  if { $inst in $new_insts } {
    continue
  }
  dict set placed [$inst getName] [center $inst]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set waiting $new_insts
for {set pass 0} {$pass < 6 && [llength $waiting] > 0} {incr pass} {
  set left {}
  foreach inst $waiting {
    set point [anchor $inst $placed]
    if { $point eq {} } {
      lappend left $inst
      continue
    }
    lassign $point x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] $point
  }
  set waiting $left
}
if { [llength $waiting] > 0 } {
  utl::error FLW 919 "eco: no place found for [lmap inst $waiting {$inst getName}]"
}

# Only the new cells move. Every start cell stays where it is.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ==============================================================================
# Global route of the touched nets
# ==============================================================================

set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} && $net ni $touched } {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $touched] nets to route"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ==============================================================================
# Timing on the new nets
# ==============================================================================

proc report_eco_timing { } {
  global enable_flop
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end -digits 1
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end -digits 1
  }
  set flop [$enable_flop getName]
  report_checks -path_delay min -to [get_pins [list $flop/D $flop/SI]] -format end -digits 1
  report_checks -path_delay max -through [get_nets {eco_replace_0 eco_replace_1 eco_keep_0 eco_keep_1}] -digits 1
}

report_eco_timing

# The write data keeps its hold margin at sign-off, so the repair is given
# the new flop's own nets alone. A repair over every new net put hold
# buffers on the range selects, 130 ps each into the loop. Every other cell
# and net is held for it and released afterwards.
set own_nets [dict create]
foreach net [list $wdata_net $enable_d $enable_n] {
  dict set own_nets [$net getName] 1
}
set own_insts [dict create]
foreach inst $new_insts {
  dict set own_insts [$inst getName] 1
}
set held {}
foreach net [$block getNets] {
  if { ![dict exists $own_nets [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $own_insts [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_gate_cloning -verbose
foreach object $held {
  $object setDoNotTouch 0
}

# Repair buffers are legalized around the cells placed so far
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] && ![dict exists $own_insts $name] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

report_eco_timing

# ==============================================================================
# Detailed route, fill and supplies
# ==============================================================================

set route_arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 \
                       -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_arguments
if { ![design_is_routed] } {
  utl::error FLW 920 "eco: nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

puts "eco: [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] eco_*]] cells named eco_* in the database"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
