# ==============================================================================
# flat_timing.tcl : whole-chip timing with every level flat
# ==============================================================================

set start_time [clock milliseconds]

# ==============================================================================
# Run settings
# ==============================================================================

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBERTY FLAT_PARASITICS FLAT_CLOCKS FLAT_OUT
              FLAT_TOP_NETLIST FLAT_WARP_NETLIST FLAT_BANK_NETLIST} {
  if { ![info exists ::env($name)] } {
    puts "FLAT TIMING FAIL: $name is not set"
    exit 1
  }
}

set mode          $::env(FLAT_MODE)
set corner        $::env(FLAT_CORNER)
set parasitics    $::env(FLAT_PARASITICS)
set clocks        $::env(FLAT_CLOCKS)
set run_directory $::env(FLAT_OUT)
set path_count    5

# Summary lines
file mkdir $run_directory
set summary_file $run_directory/summary.txt
file delete -force $summary_file
set summary {}

proc note { line } {
  global summary
  puts $line
  lappend summary $line
}

proc stop { message } {
  global summary summary_file
  note "FAIL: $message"
  set file [open $summary_file w]
  puts $file [join $summary "\n"]
  close $file
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

note [format "%-14s %s" "Design" tcf_top]
note [format "%-14s %s" "Mode" $mode]
note [format "%-14s %s" "Corner" [string toupper $corner]]

# Settings check
if { $mode ni {func shift} } {
  stop "mode $mode is neither func nor shift"
}
if { $corner ni {ss ff} } {
  stop "corner $corner is neither ss nor ff"
}
if { $parasitics ni {spef none} } {
  stop "parasitics $parasitics is neither spef nor none"
}
if { $clocks ni {propagated ideal} } {
  stop "clocks $clocks is neither propagated nor ideal"
}

# ==============================================================================
# Inputs
# ==============================================================================

# Partition copies and their levels
set partitions {
  u_warp  tcf_warp
  u_bank0 tcf_bank
  u_bank1 tcf_bank
  u_bank2 tcf_bank
  u_bank3 tcf_bank
}

set netlists [dict create \
  tcf_top  $::env(FLAT_TOP_NETLIST) \
  tcf_warp $::env(FLAT_WARP_NETLIST) \
  tcf_bank $::env(FLAT_BANK_NETLIST)]

set liberty_files [string trim $::env(FLAT_LIBERTY)]
set sdc_file      constraints/$::env(FLAT_TOP_SDC).$mode.sdc

set inputs [concat $liberty_files [dict values $netlists] [list $sdc_file]]
if { $parasitics eq "spef" } {
  foreach name {FLAT_TOP_SPEF FLAT_WARP_SPEF FLAT_BANK_SPEF} {
    if { ![info exists ::env($name)] } {
      stop "$name is not set"
    }
  }
  set spef_files [dict create \
    tcf_top  $::env(FLAT_TOP_SPEF) \
    tcf_warp $::env(FLAT_WARP_SPEF) \
    tcf_bank $::env(FLAT_BANK_SPEF)]
  lappend inputs {*}[dict values $spef_files]
}

# Missing files
if { [llength $liberty_files] == 0 } {
  stop "no Liberty files given"
}
set missing {}
foreach input $inputs {
  if { ![file isfile $input] || ![file readable $input] } {
    lappend missing $input
  }
}
if { [llength $missing] > 0 } {
  stop "missing input: [join $missing {, }]"
}

# Inputs as read
foreach level {tcf_top tcf_warp tcf_bank} {
  note [format "%-14s %s" "Netlist" [dict get $netlists $level]]
}
if { $parasitics eq "spef" } {
  note [format "%-14s %s" "SPEF" "[dict get $spef_files tcf_top] (tcf_top)"]
  foreach {instance level} $partitions {
    note [format "%-14s %s" "SPEF" "[dict get $spef_files $level] ($instance)"]
  }
} else {
  note [format "%-14s %s" "Parasitics" "no parasitics: pin loads only, wires not counted"]
}
note [format "%-14s %s" "Clocks" $clocks]

# ==============================================================================
# Checked commands
# ==============================================================================

# A warning from any read below is a name or a file that was not found and
# would leave paths out, so it stops the run like an error.
proc run_checked { label command } {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $command } error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if { $failed } {
    stop "$label: $error"
  }
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $messages]
  if { [llength $warnings] > 0 } {
    stop "$label: [llength $warnings] warnings, the first: [string trim [lindex $warnings 0]]"
  }
  return $messages
}

# ==============================================================================
# Libraries and netlists
# ==============================================================================

# Output-port timing groups of the kit, as the platform suppresses them
suppress_msg 1212

foreach library $liberty_files {
  run_checked "Liberty $library" [list read_liberty $library]
}

# Netlists, partitions first
foreach level {tcf_bank tcf_warp tcf_top} {
  run_checked "netlist of $level" [list read_verilog [dict get $netlists $level]]
}
run_checked "link" {link_design tcf_top}

# Partition copies
set counts [list "tcf_top [expr { [llength [get_cells *]] - [llength $partitions] / 2 }]"]
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] != 1 } {
    stop "$instance is not in the top netlist"
  }
  set children [llength [get_cells -quiet $instance/*]]
  if { [get_property $cell ref_name] ne $level || [$cell is_leaf] || $children == 0 } {
    stop "$instance is not linked to the $level netlist"
  }
  lappend counts "$instance $children"
}
note [format "%-14s %s" "Instances" [join $counts ", "]]

# ==============================================================================
# Parasitics
# ==============================================================================

# Each file is read exactly once, ahead of the constraints. A second read
# before the next timing update adds its capacitance to the first one.
if { $parasitics eq "spef" } {
  run_checked "SPEF of tcf_top" [list read_spef [dict get $spef_files tcf_top]]
  foreach {instance level} $partitions {
    run_checked "SPEF of $instance" [list read_spef -path $instance [dict get $spef_files $level]]
  }
}

# ==============================================================================
# Constraints
# ==============================================================================

# After the tree the port budgets count from the mean clock arrival, which
# here covers every register of the chip and not only the top's own.
if { $clocks eq "propagated" } {
  set ::clock_tree_built 1
}
run_checked "constraints $sdc_file" [list read_sdc $sdc_file]
if { $clocks eq "propagated" } {
  set_propagated_clock [all_clocks]
}

# The partitions' constraints, which are not read here, add 10% to the
# typical-only memory views on delays and on both ends of their checks.
foreach memory {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64} {
  set memory_lib_cells [get_lib_cells -quiet */$memory]
  if { [llength $memory_lib_cells] == 0 } {
    stop "no Liberty for $memory"
  }
  set_timing_derate -early 0.90 -cell_delay $memory_lib_cells
  set_timing_derate -late  1.10 -cell_delay $memory_lib_cells
  set_timing_derate -early 1.10 -cell_check $memory_lib_cells
  set_timing_derate -late  1.10 -cell_check $memory_lib_cells
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift. The constant moves from the
# port to the flops' own SE pins, as in the placement check of every level.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*" *]
  set scan_enables [get_pins -of_objects $scan_flops -filter "direction == input && name == SE"]
  if { [llength $scan_enables] == 0 } {
    stop "no scan flop SE pins found"
  }
  set_case_analysis 1 $scan_enables
  note [format "%-14s %s" "Scan enable" "1 on [llength $scan_enables] scan flop SE pins, clock gates left free"]
}

# Port budget reference
if { [array size ::clock_arrival::chosen] == 0 } {
  note [format "%-14s %s" "Port budgets" "from the ideal clock edge"]
}
foreach clock [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $clock ,] name pin
  note [format "%-14s %s" "Port budgets" "$name from $pin, the register nearest the mean arrival"]
}

write_sdc -no_timestamp $run_directory/constraints.sdc

# The top's exceptions were written against black-box partitions. One that
# now reaches inside a partition would cover paths that no level intended.
set exception_file [open $run_directory/constraints.sdc r]
set written [string map [list "\\\n" " "] [read $exception_file]]
close $exception_file
set widened {}
foreach line [split $written "\n"] {
  if { [regexp {^set_(?:false_path|multicycle_path|max_delay|min_delay)\M} $line] } {
    foreach {instance level} $partitions {
      if { [regexp "\[\{ \]$instance/" $line] } {
        lappend widened $line
        break
      }
    }
  }
}
if { [llength $widened] > 0 } {
  stop "[llength $widened] exceptions of the top reach into a partition, the first: [lindex $widened 0]"
}

# ==============================================================================
# Annotation
# ==============================================================================

# A driver without parasitics counts only when its net has a load. The kit's
# memories and the top leave a few outputs open, and the extractor writes no
# net for them.
if { $parasitics eq "spef" } {
  # Annotation report
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set report [open $run_directory/parasitics.rpt w]
  puts $report $annotation
  close $report

  # Drivers without parasitics and their loads
  set unannotated 0
  set partial -1
  set open_drivers 0
  set partial_listed 0
  set in_list 0
  foreach line [split $annotation "\n"] {
    if { [regexp {^Found (\d+) unannotated drivers} $line -> count] } {
      set in_list 1
    } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial] } {
      set in_list 2
    } elseif { $in_list == 2 && [regexp {^ (\S+)$} $line -> name] } {
      # A partly annotated driver, followed by its loads without parasitics
      if { [incr partial_listed] <= 10 } {
        note "  partly annotated: $name"
      }
    } elseif { $in_list == 2 && [regexp {^  \S+$} $line] } {
      continue
    } elseif { $in_list == 1 && [string trim $line] ne "" } {
      set name [string trim $line]
      set driver [get_pins -quiet $name]
      if { [llength $driver] == 0 && [llength [get_ports -quiet $name]] == 1 } {
        set driver [sta::get_port_pin [get_ports $name]]
      }
      if { [llength $driver] != 1 } {
        stop "unannotated driver $name is not in the design"
      }
      set loads 0
      set connected [$driver connected_pin_iterator]
      while { [$connected has_next] } {
        set pin [$connected next]
        if { [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port]) } {
          incr loads
        }
      }
      $connected finish
      if { $loads > 0 } {
        incr unannotated
        if { $unannotated <= 10 } {
          note "  unannotated: $name ($loads loads)"
        }
      } else {
        incr open_drivers
      }
    } elseif { [string trim $line] ne "" } {
      stop "parasitic annotation report line not understood: $line"
    }
  }
  if { $partial < 0 } {
    stop "parasitic annotation report has no count of partial nets"
  }
  note [format "%-14s %s" "Annotation" "$unannotated loaded drivers without parasitics, $partial partly annotated, $open_drivers open outputs"]
  if { $unannotated > 0 || $partial > 0 } {
    stop "$unannotated drivers with loads and $partial partly annotated nets have no parasitics"
  }
}

# ==============================================================================
# Constraint coverage
# ==============================================================================

# Unconstrained endpoints, unclocked registers and loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [sta::redirect_string_end]
set report [open $run_directory/checks.rpt w]
puts $report $setup_messages
close $report

# The reset pins carry no clock, so the synchronizer first stages under their
# set_max_delay are listed as unconstrained. They pass when every path into
# them starts at a reset pin.
if { ![info exists reset_ports] || ![info exists reset_first_stages] } {
  stop "$sdc_file no longer sets reset_ports and reset_first_stages"
}
set reset_port_names {}
foreach port $reset_ports {
  lappend reset_port_names [get_full_name $port]
}
set reset_stage_names {}
foreach pin $reset_first_stages {
  lappend reset_stage_names [get_full_name $pin]
}

# Spare flops have their clock tied low by their island's tie cell, so they
# are listed as unclocked. They pass when the clock pin's net is driven by a
# TIELO cell.
proc tied_low_spare_clock { name } {
  if { ![regexp {(^|/)spare_\d+_\d+/CLK$} $name] } {
    return 0
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if { [string match "TIELO*" [get_property [get_cells -of_objects $driver] ref_name]] } {
      return 1
    }
  }
  return 0
}

set unexplained 0
set explained 0
set spare_clocks 0
foreach line [split $setup_messages "\n"] {
  set name [string trim $line]
  if { [regexp {^Warning: There (?:is|are) (\d+) } $line -> count] } {
    incr unexplained $count
  } elseif { $name ne "" } {
    set pins [get_pins -quiet $name]
    set reset_only [expr { [llength $pins] == 1 && $name in $reset_stage_names }]
    if { $reset_only } {
      foreach start [get_fanin -to $pins -startpoints_only -flat] {
        if { [get_full_name $start] ni $reset_port_names } {
          set reset_only 0
        }
      }
    }
    if { $reset_only } {
      incr explained
    } elseif { [tied_low_spare_clock $name] } {
      incr spare_clocks
    } else {
      note "  $name"
    }
  }
}
set unexplained [expr { $unexplained - $explained - $spare_clocks }]
note [format "%-14s %s" "Coverage" "$explained reset synchronizer stages bounded from the reset pins, $spare_clocks spare flops with their clock tied low, $unexplained other findings"]
if { $unexplained > 0 } {
  stop "$unexplained unconstrained endpoints, unclocked registers or loops that the constraints do not explain"
}

# ==============================================================================
# Slack
# ==============================================================================

# Partition pins
set boundary_pins {}
foreach {instance level} $partitions {
  lappend boundary_pins {*}[get_pins $instance/*]
}

# The levels a path passes through, in order, from its pins' instance paths.
# The path lists its pins from the endpoint back through the launching clock,
# so the list is turned round and starts at the startpoint.
proc path_levels { path_end } {
  global partitions
  set pins [lreverse [[$path_end path] pins]]
  set startpoint [get_full_name [get_property $path_end startpoint]]
  for {set index 0} {$index < [llength $pins]} {incr index} {
    if { [get_full_name [lindex $pins $index]] eq $startpoint } {
      set pins [lrange $pins $index end]
      break
    }
  }
  set levels {}
  foreach pin $pins {
    set level top
    set head [lindex [split [get_full_name $pin] /] 0]
    if { [dict exists $partitions $head] } {
      set level $head
    }
    if { [lindex $levels end] ne $level } {
      lappend levels $level
    }
  }
  return $levels
}

# Path table
proc list_paths { title path_ends } {
  note $title
  if { [llength $path_ends] == 0 } {
    note "  none"
    return
  }
  note [format "  %10s  %-8s  %-64s  %-64s  %s" "Slack (ps)" "Crossing" "Startpoint" "Endpoint" "Levels"]
  foreach path_end $path_ends {
    set levels [path_levels $path_end]
    set crossing [expr { [llength $levels] > 1 ? "yes" : "no" }]
    note [format "  %10.1f  %-8s  %-64s  %-64s  %s" [get_property $path_end slack] $crossing \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]] [join $levels " > "]]
  }
}

# WNS and TNS
set verdicts {}
foreach {check min_max} {setup max hold min} {
  set worst [worst_slack -$min_max]
  if { $worst > 1e20 } {
    stop "no constrained $check paths"
  }
  set total [total_negative_slack -$min_max]
  set failing [sta::endpoint_violation_count $min_max]
  note [format "%-14s WNS %8.1f ps   TNS %10.1f ps   %d failing endpoints" \
          [string totitle $check] $worst $total $failing]
  lappend verdicts "$check [expr { $worst < 0 ? "violated" : "met" }]"
}

# Worst paths, all and across the partition pins
foreach {check path_delay} {setup max hold min} {
  set worst_paths [find_timing_paths -path_delay $path_delay -group_path_count $path_count \
                     -endpoint_path_count 1 -sort_by_slack]
  set worst_paths [lrange $worst_paths 0 [expr { $path_count - 1 }]]
  list_paths "Worst $check paths" $worst_paths

  set crossing_paths [find_timing_paths -path_delay $path_delay -through $boundary_pins \
                        -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set crossing_paths [lrange $crossing_paths 0 [expr { $path_count - 1 }]]
  list_paths "Worst $check paths across a partition boundary" $crossing_paths

  report_checks -path_delay $path_delay -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $run_directory/$check.rpt
  report_checks -path_delay $path_delay -through $boundary_pins -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $run_directory/${check}_crossing.rpt
}

# Result
note [format "%-14s %.1f s" "Run time" [expr { ([clock milliseconds] - $start_time) / 1000.0 }]]
note [format "%-14s %s" "Result" "analysis complete, [join $verdicts {, }]"]

set file [open $summary_file w]
puts $file [join $summary "\n"]
close $file
