# ==============================================================================
# post_global_place.tcl : top scan chains kept off synchronizer ends
# ==============================================================================

source $::env(TCF_ROOT)/flow/scripts/post_global_place.tcl

# The stitch keeps a synchronizer's first stage from the end of a chain, but
# it looks for the other clock's flop straight behind D. The scan flops have
# QN alone, so synthesis puts an inverter there, and chain 3 ended on
# u_ring.u_access.u_sync_request.stage1 in run r25. Here the source of D is
# traced through buffers and inverters, and such a flop at a chain's end
# changes places with the nearest flop before it that is no first stage.
set block [ord::get_db_block]

set domain_of {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_buffer_or_inverter { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

# A port or a flop of another clock behind D, through buffers and inverters
proc synchronizer_end { inst domain_of } {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    if { [dict exists $domain_of [$driver getName]] } {
      return [expr {[dict get $domain_of [$driver getName]] ne [dict get $domain_of [$inst getName]]}]
    }
    if { ![is_buffer_or_inverter $driver] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan flop whose QN reaches a net through buffers alone, or NULL
proc scan_flop_behind { net } {
  for {set depth 0} {$depth < 8 && $net != "NULL"} {incr depth} {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set master [[$driver getMaster] getName]
    if { [string match SDF* $master] } {
      return $driver
    }
    if { ![string match BUF* $master] } {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

set moved_ends 0
foreach port [$block getBTerms] {
  if { ![regexp {^scan_out\[\d+\]$} [$port getName]] } {
    continue
  }
  set last [scan_flop_behind [$port getNet]]
  if { $last == "NULL" || ![dict exists $domain_of [$last getName]] || ![synchronizer_end $last $domain_of] } {
    continue
  }

  # The load that the last flop's QN reaches on the way to the port
  set out_load "NULL"
  set net [$port getNet]
  while { $out_load == "NULL" } {
    set driver [net_driver $net]
    if { $driver == $last } {
      set out_load [expr {[$port getNet] == $net ? $port : "NULL"}]
      break
    }
    set input [$driver findITerm A]
    if { [net_driver [$input getNet]] == $last } {
      set out_load $input
    }
    set net [$input getNet]
  }
  if { $out_load == "NULL" } {
    utl::error FLW 941 "[$port getName] is driven straight from [$last getName], which cannot be moved"
  }

  # Walk back to the nearest flop that is no first stage
  set after $last
  set pick [scan_flop_behind [[$last findITerm SI] getNet]]
  while { $pick != "NULL" && [synchronizer_end $pick $domain_of] } {
    set after $pick
    set pick [scan_flop_behind [[$pick findITerm SI] getNet]]
  }
  if { $pick == "NULL" } {
    utl::error FLW 942 "chain of [$port getName] holds no flop that may end it"
  }

  # before -> pick -> after ... last -> port becomes before -> after ... last -> pick -> port
  set before_net [[$pick findITerm SI] getNet]
  set pick_net [[$after findITerm SI] getNet]
  set end_net [$out_load getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect $before_net
  [$pick findITerm SI] disconnect
  [$pick findITerm SI] connect $end_net
  $out_load disconnect
  $out_load connect $pick_net
  puts "post_global_place: [$port getName] ended on [$last getName], now on [$pick getName]"
  incr moved_ends
}
puts "post_global_place: $moved_ends scan chain ends moved off first stages"
