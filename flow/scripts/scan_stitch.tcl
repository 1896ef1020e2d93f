# ==============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ==============================================================================

global scan_block
set scan_block [ord::get_db_block]

proc port_bit { name } {
  regexp {\[(\d+)\]$} $name -> bit
  return $bit
}

proc cell_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order through rows of flops, so consecutive links stay short
proc serpentine { insts band } {
  set keyed {}
  foreach inst $insts {
    lassign [cell_center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A first stage takes its D from a port or from a flop of another clock
proc is_first_stage { inst domain_of } {
  set net [[$inst findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      # A port reached through its input buffer counts as the port
      set driver_inst [$iterm getInst]
      if { [string match BUF* [[$driver_inst getMaster] getName]] } {
        set buffered [[$driver_inst findITerm A] getNet]
        if { $buffered != "NULL" && [llength [$buffered getBTerms]] > 0 } {
          return 1
        }
      }
      set driver [[$iterm getInst] getName]
      if { [dict exists $domain_of $driver]
           && [dict get $domain_of $driver] ne [dict get $domain_of [$inst getName]] } {
        return 1
      }
    }
  }
  return 0
}

# A net comes from a partition when a block drives it, perhaps through
# buffers
proc from_partition { net } {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    if { [[$driver getMaster] isBlock] } {
      return 1
    }
    if { ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net == "NULL" } {
      return 0
    }
  }
  return 0
}

proc output_net { inst } {
  set term [$inst findITerm QN]
  set net [$term getNet]
  if { $net == "NULL" } {
    global scan_block
    set net [odb::dbNet_create $scan_block "[$inst getName]_scan_qn"]
    $term connect $net
  }
  return $net
}

# The RTL ties each scan output low, perhaps through a port buffer
proc drive_scan_out { port_name source_net } {
  global scan_block
  set port_net [[$scan_block findBTerm $port_name] getNet]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    if { $tie_net != "NULL" } {
      $input disconnect
    }
    $input connect $source_net
    if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 } {
      set tie [lindex [$tie_net getITerms] 0]
      if { [$tie isOutputSignal] } {
        odb::dbInst_destroy [$tie getInst]
        odb::dbNet_destroy $tie_net
      }
    }
    return
  }
  if { $driver != "NULL" } {
    odb::dbInst_destroy [$driver getInst]
  }
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  # A bracket in an instance name is escaped differently in the netlist and
  # the SPEF, which leaves the buffer's nets without parasitics.
  set buffer [odb::dbInst_create $scan_block $buffer_master "scan_out_[port_bit $port_name]_buffer"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $port_net
  set pin_box [[lindex [[$scan_block findBTerm $port_name] getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}

# ==============================================================================
# Flops by clock domain
# ==============================================================================

set domain_of {}
set domain_flops {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { [string match SDF* [[$inst getMaster] getName]] } {
      dict set domain_of [$inst getName] $clock_name
      dict lappend domain_flops $clock_name $inst
    }
  }
}

set stray {}
foreach inst [$scan_block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]] } {
    lappend stray [$inst getName]
  }
}
if { [llength $stray] > 0 } {
  utl::error FLW 902 "Scan flops on no clock: [join [lrange $stray 0 9] {, }]"
}

# ==============================================================================
# Chains per domain
# ==============================================================================

set scan_in_ports {}
foreach term [$scan_block getBTerms] {
  if { [regexp {^scan_in\[\d+\]$} [$term getName]] } {
    lappend scan_in_ports [$term getName]
  }
}
set scan_in_ports [lsort -command {apply {{a b} {expr {[port_bit $a] - [port_bit $b]}}}} $scan_in_ports]
set chain_count [llength $scan_in_ports]

# A level may fix which chains each clock takes (TCF_SCAN_CHAINS, for
# example "core_clk:0-6 ring_clk:7"), otherwise the chains are shared out in
# proportion to each domain's flops, one at least.
set domains [lsort [dict keys $domain_flops]]
set domain_ports {}
if { [info exists ::env(TCF_SCAN_CHAINS)] && [string trim $::env(TCF_SCAN_CHAINS)] ne "" } {
  set planned_ports {}
  foreach entry $::env(TCF_SCAN_CHAINS) {
    lassign [split $entry :] domain range
    lassign [split $range -] first last
    if { $last eq "" } {
      set last $first
    }
    for {set bit $first} {$bit <= $last} {incr bit} {
      set port "scan_in\[$bit\]"
      if { $port ni $scan_in_ports || $port in $planned_ports } {
        utl::error FLW 903 "TCF_SCAN_CHAINS names $port twice or a port that does not exist"
      }
      lappend planned_ports $port
      dict lappend domain_ports $domain $port
    }
  }
  foreach domain $domains {
    if { ![dict exists $domain_ports $domain] } {
      utl::error FLW 904 "TCF_SCAN_CHAINS gives no chain to the $domain flops"
    }
  }
  foreach domain [dict keys $domain_ports] {
    if { $domain ni $domains } {
      utl::error FLW 905 "TCF_SCAN_CHAINS plans a chain for $domain, which has no scan flops"
    }
  }
  if { [llength $planned_ports] != $chain_count } {
    utl::error FLW 906 "TCF_SCAN_CHAINS covers [llength $planned_ports] of $chain_count chains"
  }
} else {
  set total_flops [dict size $domain_of]
  set domain_chains {}
  foreach domain $domains {
    set share [expr {max(1, int(round(double($chain_count) * [llength [dict get $domain_flops $domain]] / $total_flops)))}]
    dict set domain_chains $domain $share
  }
  set largest [lindex [lsort -command {apply {{a b} {
    upvar domain_flops flops
    expr {[llength [dict get $flops $b]] - [llength [dict get $flops $a]]}
  }}} $domains] 0]
  set assigned [tcl::mathop::+ {*}[dict values $domain_chains]]
  dict incr domain_chains $largest [expr {$chain_count - $assigned}]
  set next_port 0
  foreach domain $domains {
    set count [dict get $domain_chains $domain]
    dict set domain_ports $domain [lrange $scan_in_ports $next_port [expr {$next_port + $count - 1}]]
    incr next_port $count
  }
}

set row_band [expr {10 * [[[lindex [$scan_block getRows] 0] getSite] getHeight]}]
set chain_report {}

foreach domain $domains {
  set flops [dict get $domain_flops $domain]
  set ports [dict get $domain_ports $domain]
  set chains [llength $ports]

  # Vertical slices of equal count, one chain each
  set by_x {}
  foreach inst $flops {
    lappend by_x [list [lindex [cell_center $inst] 0] $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set per_chain [expr {int(ceil(double([llength $by_x]) / $chains))}]

  for {set slice 0} {$slice < $chains} {incr slice} {
    set members {}
    foreach item [lrange $by_x [expr {$slice * $per_chain}] [expr {($slice + 1) * $per_chain - 1}]] {
      lappend members [lindex $item 1]
    }
    set members [serpentine $members $row_band]
    set port_in  [lindex $ports $slice]
    set port_out "scan_out\[[port_bit $port_in]\]"

    # The chain ends next to its scan_out pin, because the output budget
    # leaves that last link less time than the scan_in side.
    set pin_box [[lindex [[$scan_block findBTerm $port_out] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [cell_center [lindex $members 0]] first_x first_y
    lassign [cell_center [lindex $members end]] last_x last_y
    if { abs($first_x - $pin_x) + abs($first_y - $pin_y) < abs($last_x - $pin_x) + abs($last_y - $pin_y) } {
      set members [lreverse $members]
    }

    # A synchronizer's first stage may sit in a chain but never ends it
    if { [is_first_stage [lindex $members end] $domain_of] } {
      for {set k [expr {[llength $members] - 2}]} {$k >= 0} {incr k -1} {
        set pick [lindex $members $k]
        if { ![is_first_stage $pick $domain_of] } {
          set members [lreplace $members $k $k]
          lappend members $pick
          break
        }
      }
    }

    set port_term [$scan_block findBTerm $port_in]
    set source [$port_term getNet]
    if { $source == "NULL" } {
      set source [odb::dbNet_create $scan_block $port_in]
      $port_term connect $source
    }

    # A chain that passes no partition has scan_out on the scan_in net in
    # the RTL, which would close the chain into a loop. The output gets a
    # net of its own.
    set out_term [$scan_block findBTerm $port_out]
    if { [$out_term getNet] == $source } {
      $out_term disconnect
      $out_term connect [odb::dbNet_create $scan_block "scan_out_[port_bit $port_out]_chain"]
    }

    # At the top a chain passes the partitions first, as the RTL wires
    # them, and the top's own flops follow the last partition. Whatever the
    # partition's scan output drove (an output buffer or the port) then
    # hangs on the end of the top's flops, so the partitions' scan inputs
    # stay as the RTL has them.
    set onward {}
    set out_net [$out_term getNet]
    if { $out_net != "NULL" && [from_partition $out_net] } {
      set source $out_net
      # The net keeps the port's name, which the netlist would then give
      # two drivers, so it is renamed
      if { [$out_net getName] eq $port_out } {
        $out_net rename "scan_out_[port_bit $port_out]_partition"
      }
      foreach iterm [$out_net getITerms] {
        if { [$iterm isInputSignal] } {
          lappend onward $iterm
          $iterm disconnect
        }
      }
      if { [llength $onward] == 0 } {
        $out_term disconnect
        $out_term connect [odb::dbNet_create $scan_block "scan_out_[port_bit $port_out]_chain"]
      }
    } else {
      # The port meets a buffer of its own before the first flop
      set bit [port_bit $port_in]
      set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
      set port_buffer [odb::dbInst_create $scan_block $buffer_master "scan_in_${bit}_buffer"]
      [$port_buffer findITerm A] connect $source
      set source [odb::dbNet_create $scan_block "scan_in_${bit}_buffered"]
      [$port_buffer findITerm Y] connect $source
      set in_box [[lindex [$port_term getBPins] 0] getBBox]
      $port_buffer setLocation [$in_box xMin] [$in_box yMin]
      $port_buffer setPlacementStatus PLACED
    }
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      if { [$scan_input getNet] != "NULL" } {
        $scan_input disconnect
      }
      $scan_input connect $source
      set source [output_net $inst]
    }
    if { [llength $onward] > 0 } {
      foreach iterm $onward {
        $iterm connect $source
      }
    } else {
      drive_scan_out $port_out $source
    }

    lappend chain_report [format "%-14s %-10s %6d" $port_in $domain [llength $members]]
  }
}

puts "scan_stitch: chain           clock       flops"
foreach line $chain_report {
  puts "scan_stitch: $line"
}
