# ==============================================================================
# loop_slack.tcl : worst setup slack of the bank's read-modify-write loop
# ==============================================================================

# Inputs come as LOOP_SLACK_* variables (scripts/loop.mk), because neither
# openroad nor sta passes script arguments on. The last line is either
# "LOOP SLACK <ps> ps at SS func, <n> endpoints" or "LOOP SLACK FAIL <reason>".

set script_root [file normalize [file join [file dirname [info script]] ..]]

proc stop { reason } {
  puts "LOOP SLACK FAIL $reason"
  exit 1
}

proc setting { name default } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

# The register file's cell and the forwarding registers' instance names
set memory_cell     fakeregfile_128x64
set read_pin_regexp {^rdata_out(\[\d+\])?$}
set write_pin_regexp {^(wdata_in|wmask_in|wen_in|waddr_in)(\[\d+\])?$}
set forward_regexp  {^forward_(written|other)\[\d+\]}

if { [catch {

# ==============================================================================
# Inputs
# ==============================================================================

set design        [setting LOOP_SLACK_DESIGN ""]
set spef_file     [setting LOOP_SLACK_SPEF ""]
set liberty_files [setting LOOP_SLACK_LIBERTY ""]
set sdc_file      [setting LOOP_SLACK_SDC $script_root/constraints/tcf_bank.func.sdc]
set threshold     [setting LOOP_SLACK_THRESHOLD 0]
set margin        [setting LOOP_SLACK_MARGIN 60]
set out_dir       [setting LOOP_SLACK_OUT ""]
set top           [setting LOOP_SLACK_TOP tcf_bank]

foreach {name value} [list LOOP_SLACK_DESIGN $design LOOP_SLACK_SPEF $spef_file \
                        LOOP_SLACK_LIBERTY $liberty_files] {
  if { $value eq "" } {
    stop "$name is not set"
  }
}
foreach {name value} [list LOOP_SLACK_THRESHOLD $threshold LOOP_SLACK_MARGIN $margin] {
  if { ![string is double -strict $value] } {
    stop "$name is not a number: $value"
  }
}

# Paths as given, from the folder the tool started in
set design    [file normalize $design]
set spef_file [file normalize $spef_file]
set sdc_file  [file normalize $sdc_file]
set liberty_files [lmap library $liberty_files { file normalize $library }]

set missing {}
foreach input [concat [list $design $spef_file $sdc_file] $liberty_files] {
  if { ![file isfile $input] || ![file readable $input] } {
    lappend missing $input
  }
}
if { [llength $missing] > 0 } {
  stop "missing input: [join $missing {, }]"
}

# The final line names SS, so every standard cell library must be a slow one.
# The register file has a typical view only, which the SDC derates by 10%.
foreach library $liberty_files {
  set tail [file tail $library]
  if { [string match asap7sc7p5t_* $tail] && ![string match *_SS_* $tail] } {
    stop "$tail is not an SS library"
  }
}

set is_odb [string equal -nocase [file extension $design] .odb]
if { $is_odb && [info commands read_db] eq "" } {
  stop "an .odb needs openroad, not sta: $design"
}
if { !$is_odb && [info commands read_db] ne "" } {
  stop "a netlist needs sta, as openroad links one only against LEF: $design"
}

puts "Design     $design"
puts "SPEF       $spef_file"
puts "SDC        $sdc_file"
puts "Liberty    [llength $liberty_files] files"
puts "Threshold  $threshold ps (margin $margin ps reported)"

# ==============================================================================
# Libraries, design and parasitics
# ==============================================================================

# Output-port timing groups of the kit, as the platform suppresses them
if { [info commands suppress_message] ne "" } {
  suppress_message STA 1212
} elseif { [info commands suppress_msg] ne "" } {
  suppress_msg 1212
}

foreach library $liberty_files {
  read_liberty $library
}
if { $is_odb } {
  read_db $design
} else {
  read_verilog $design
  link_design $top
}

# Read once, before the constraints, whose port budgets time the clock tree.
# On a database the SPEF's own hierarchy divider is used, as at sign-off
# (the sign-off extraction writes '|', the flow's '/'). A netlist keeps '/':
# its reader escapes the '/' inside flat names, and only '/' finds those.
set divider /
if { $is_odb } {
  set spef_channel [open $spef_file r]
  for {set line_number 0} {$line_number < 40 && [gets $spef_channel line] >= 0} {incr line_number} {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] } {
      break
    }
  }
  close $spef_channel
}
sta::set_path_divider $divider
set spef_failed [catch { read_spef $spef_file } spef_error]
sta::set_path_divider /
if { $spef_failed } {
  stop "SPEF not read: $spef_error"
}

# ==============================================================================
# Constraints
# ==============================================================================

# Function mode with the built tree, as at sign-off: port budgets from the
# mean clock arrival, clocks propagated, 5% OCV on every cell and net (the
# SDC's own derates, set again here) and 10% on the memories from the SDC.
set ::clock_tree_built 1
set sdc_root [file dirname [file dirname $sdc_file]]
set here [pwd]
cd $sdc_root
uplevel #0 [list source $sdc_file]
cd $here

set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_cmd_units -time ps -capacitance fF

# ==============================================================================
# Annotation
# ==============================================================================

# A driver without parasitics counts only where its net has a load: the
# memories' spare outputs, the tree's dummy loads and the unread cfg_wdata
# bits have no net in the SPEF.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { $out_dir ne "" } {
  file mkdir $out_dir
  set report [open $out_dir/parasitics.rpt w]
  puts $report $annotation
  close $report
}

set unannotated {}
set open_drivers 0
set partial -1
set listing 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line] } {
    set listing 1
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial] } {
    set listing 2
  } elseif { $listing == 1 && [string trim $line] ne "" } {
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
      lappend unannotated $name
    } else {
      incr open_drivers
    }
  }
}
if { $partial < 0 } {
  stop "report_parasitic_annotation not understood"
}
puts "Annotation [llength $unannotated] loaded drivers without parasitics, $partial partly annotated, $open_drivers open outputs"
if { [llength $unannotated] > 0 || $partial > 0 } {
  stop "SPEF does not annotate: [llength $unannotated] loaded drivers unannotated\
        (first [lindex $unannotated 0]), $partial partly annotated"
}

# ==============================================================================
# Loop pins
# ==============================================================================

set macros [get_cells -quiet -hierarchical -filter "ref_name == $memory_cell" *]
set read_pins {}
set write_pins {}
foreach pin [get_pins -quiet -of_objects $macros] {
  set pin_name [get_property $pin lib_pin_name]
  if { [regexp $read_pin_regexp $pin_name] } {
    lappend read_pins $pin
  } elseif { [regexp $write_pin_regexp $pin_name] } {
    lappend write_pins $pin
  }
}

set forward_registers {}
foreach cell [get_cells -quiet -hierarchical *] {
  if { [regexp $forward_regexp [get_name $cell]] } {
    lappend forward_registers $cell
  }
}
set forward_clocks [get_pins -quiet -of_objects $forward_registers -filter "lib_pin_name == CLK"]
set forward_data   [get_pins -quiet -of_objects $forward_registers -filter "lib_pin_name == D"]

puts "Loop pins  [llength $macros] $memory_cell: [llength $read_pins] read data, [llength $write_pins] write pins;\
      [llength $forward_registers] forwarding registers: [llength $forward_clocks] clock, [llength $forward_data] D pins"

if { [llength $macros] == 0 } {
  stop "no $memory_cell instance found"
}
if { [llength $forward_registers] == 0 } {
  stop "no forwarding register found (instances matching $forward_regexp)"
}
set startpoints [concat $read_pins $forward_clocks]
set endpoints   [concat $write_pins $forward_data]
if { [llength $read_pins] == 0 || [llength $forward_clocks] == 0 } {
  stop "no loop startpoint found"
}
if { [llength $endpoints] == 0 } {
  stop "no loop endpoint found"
}

# ==============================================================================
# Loop paths
# ==============================================================================

# One path for each endpoint that a loop startpoint reaches. The path objects
# last only until the next search, so they are read out at once.
set design_worst [worst_slack -max]
set path_ends [find_timing_paths -path_delay max -from $startpoints -to $endpoints \
                 -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
set loop_paths {}
foreach path_end $path_ends {
  lappend loop_paths [list [get_property $path_end slack] \
                        [get_full_name [get_property $path_end startpoint]] \
                        [get_full_name [get_property $path_end endpoint]]]
}
set loop_paths [lsort -real -index 0 $loop_paths]

set endpoint_slack [dict create]
foreach path $loop_paths {
  lassign $path slack start end
  if { ![dict exists $endpoint_slack $end] } {
    dict set endpoint_slack $end $slack
  }
}
set endpoint_count [dict size $endpoint_slack]
if { $endpoint_count == 0 } {
  stop "no loop endpoint found: no path from [llength $startpoints] loop startpoints to [llength $endpoints] loop endpoints"
}
lassign [lindex $loop_paths 0] worst worst_start worst_end
if { ![string is double -strict $worst] || abs($worst) > 1e20 } {
  stop "no path found: the loop paths are unconstrained"
}

# Endpoints by kind, and how many lie below the margin
set kinds [dict create]
set below_margin 0
dict for {end slack} $endpoint_slack {
  regsub {\[\d+\]$} [lindex [split $end /] end] "" kind
  if { ![dict exists $kinds $kind] } {
    dict set kinds $kind [list 0 $slack]
  }
  dict set kinds $kind [list [expr { [lindex [dict get $kinds $kind] 0] + 1 }] \
                          [expr { min([lindex [dict get $kinds $kind] 1], $slack) }]]
  if { $slack < $margin } {
    incr below_margin
  }
}

puts ""
puts "Loop endpoints by pin"
dict for {kind entry} $kinds {
  puts [format "  %-10s %5d endpoints, worst %8.1f ps" $kind {*}$entry]
}
puts [format "Worst loop path   %.1f ps from %s to %s" $worst $worst_start $worst_end]
puts [format "Design worst      %.1f ps (any path; the loop's is at or above it)" $design_worst]
puts [format "Margin %g ps      %s, %d endpoints below it" $margin \
        [expr { $worst >= $margin ? "met by [format %.1f [expr { $worst - $margin }]] ps" \
                                  : "missed by [format %.1f [expr { $margin - $worst }]] ps" }] $below_margin]
if { [regexp $read_pin_regexp [lindex [split $worst_start /] end]] ||
     [regexp $write_pin_regexp [lindex [split $worst_end /] end]] } {
  puts "Note              the worst path starts or ends at a register file, whose view is typical only (10% derate): an estimate"
}

if { $out_dir ne "" } {
  set report [open $out_dir/loop_endpoints.txt w]
  foreach path $loop_paths {
    puts $report [format "%9.1f  %s  %s" {*}$path]
  }
  close $report
}

# The worst loop path in full
puts ""
report_checks -path_delay max -from $startpoints -to $endpoints -group_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1
if { $out_dir ne "" } {
  report_checks -path_delay max -from $startpoints -to $endpoints -group_path_count 5 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
    > $out_dir/loop_paths.rpt
}

# ==============================================================================
# Result
# ==============================================================================

if { $worst < $threshold } {
  stop [format "slack %.1f ps at SS func is below the threshold %g ps, %d endpoints" $worst $threshold $endpoint_count]
}
puts [format "LOOP SLACK %.1f ps at SS func, %d endpoints" $worst $endpoint_count]

} error] } {
  stop [string map {"\n" " "} $error]
}
