# ==============================================================================
# clock_report.tcl : clock insertion delay and skew at SS
# ==============================================================================

# One corner a session, as for the partition views
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}

set source_odb $::env(TCF_CLOCK_ODB)
read_db $source_odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tree_buffers 0
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    incr tree_buffers
  }
}
if { $tree_buffers == 0 } {
  puts "CLOCK REPORT FAIL  $source_odb holds no clock tree (no clkbuf_* instances)"
  exit 1
}

# The port budgets then count from the built tree
set ::clock_tree_built 1
read_sdc $::env(TCF_CLOCK_SDC)
set_propagated_clock [all_clocks]

# Derates are removed, so that the figures are the tree's own delays at SS
# and not the setup view of them.
unset_timing_derate

set spef [file rootname $source_odb].spef
if { [file exists $spef] } {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ==============================================================================
# Sink latencies
# ==============================================================================

proc sink_kind { pin } {
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if { ![$master isBlock] } {
    return registers
  }
  if { [string match tcf_* [$master getName]] } {
    return partitions
  }
  return memories
}

proc active_edge { vertex } {
  set edges [$vertex out_edge_iterator]
  set active rise
  while { [$edges has_next] } {
    set edge [$edges next]
    if { [$edge role] eq "Reg Clk to Q" } {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Late arrival of the active edge, less the clock's own edge time
proc latency { pin clock } {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set latest ""
  set paths [$vertex path_iterator $edge max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark] } {
      continue
    }
    if { $name ne [get_name $clock] } {
      continue
    }
    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [$clock time $clock_edge]}]
    if { $latest eq "" || $time > $latest } {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

sta::worst_slack_cmd max

set kinds {registers memories partitions}
set failures 0
set lines {}
foreach clock [all_clocks] {
  if { [$clock is_virtual] } {
    continue
  }
  set name [get_name $clock]
  set sinks [all_registers -clock $clock -clock_pins]
  if { [llength $sinks] == 0 } {
    puts "CLOCK REPORT FAIL  $name reaches no register"
    incr failures
    continue
  }

  set times [dict create]
  foreach kind $kinds {
    dict set times $kind {}
  }
  set unreached {}
  foreach pin $sinks {
    set time [latency $pin $clock]
    if { $time eq "" } {
      lappend unreached [get_full_name $pin]
      continue
    }
    dict lappend times [sink_kind $pin] [sta::time_sta_ui $time]
  }
  if { [llength $unreached] } {
    puts "CLOCK REPORT FAIL  $name has no propagated arrival at [llength $unreached] sinks, first [lindex $unreached 0]"
    incr failures
  }

  set every {}
  foreach kind $kinds {
    set values [dict get $times $kind]
    if { [llength $values] == 0 } {
      continue
    }
    lappend every {*}$values
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%-10s %-11s %6d %9.1f %9.1f %9.1f %9.1f" \
                     $name $kind [llength $values] $low $high $mean [expr {$high - $low}]]
  }
  if { [llength $every] } {
    set low  [tcl::mathfunc::min {*}$every]
    set high [tcl::mathfunc::max {*}$every]
    set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
    lappend lines [format "%-10s %-11s %6d %9.1f %9.1f %9.1f %9.1f" \
                     $name "all sinks" [llength $every] $low $high $mean [expr {$high - $low}]]
  }
}

# ==============================================================================
# Report
# ==============================================================================

set header [list \
  "Clock tree of $::env(DESIGN_NAME) at SS, mode func, without derates" \
  "database    $source_odb" \
  "constraints $::env(TCF_CLOCK_SDC)" \
  "parasitics  $parasitics" \
  "tree        $tree_buffers clkbuf_* instances" \
  "" \
  "Insertion delay is the late arrival of the active edge at each sink (ps)." \
  "Skew is the largest less the smallest insertion delay of the group." \
  "A partition sink is the clock pin of its timing view, without its own tree." \
  "" \
  [format "%-10s %-11s %6s %9s %9s %9s %9s" clock sinks count min max mean skew]]

set report [open $::env(TCF_CLOCK_REPORT) w]
foreach line [concat $header $lines] {
  puts $line
  puts $report $line
}
close $report

# Skew between launch and capture pairs, with uncertainty, for comparison
report_clock_skew -setup
report_clock_skew -hold

if { $failures } {
  puts "CLOCK REPORT FAIL  $failures clocks could not be measured"
  exit 1
}
puts "clock report written to $::env(TCF_CLOCK_REPORT)"
