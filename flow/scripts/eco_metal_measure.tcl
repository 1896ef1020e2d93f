# ==============================================================================
# eco_metal_measure.tcl : register timing of the top, one corner
# ==============================================================================

# One corner a session, as the partitions' views are written. Min delays
# are read at the fast corner and max delays at the slow one.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(TCF_MEASURE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TCF_ROOT)/flow/tcf_top/pre_final_report.tcl
set_propagated_clock [all_clocks]

# The port budgets count from the clock arrivals, so the SPEF is read before
# the SDC, and again after it for the SDC's output loads
proc read_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TCF_MEASURE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TCF_MEASURE_SDC)
read_parasitics

set corner [lindex $::env(CORNERS) 0]
set kind [expr {$corner eq "fast" ? "min" : "max"}]
set out [open $::env(TCF_MEASURE_OUT) w]
puts $out "# corner $corner mode $::env(TCF_MEASURE_MODE) delays $kind"

# ==============================================================================
# Registers
# ==============================================================================

# Clock arrival, and the worst slack into each data and scan pin and out of
# the output, for every flop
proc value { pin property } {
  if { $pin eq "" } {
    return "-"
  }
  set number [get_property $pin $property]
  if { $number eq "" || $number eq "INF" || $number eq "-INF" } {
    return "-"
  }
  return [format "%.1f" $number]
}

foreach inst [all_registers -cells] {
  set name [get_full_name $inst]

  # Partitions and memories are timed through their own views
  if { ![regexp {^(SDF|DFF)} [get_property $inst ref_name]] } {
    continue
  }
  set clock [get_pins -quiet -of_objects $inst -filter "name == CLK"]
  if { $clock eq "" } {
    continue
  }
  # Spare flops are clocked by a tie net, and the timer crashed on the
  # slack of their pins
  if { [value $clock arrival_${kind}_rise] eq "-" } {
    puts $out [format "register\t%s\t-\t-\t-\t-\t-\t-\t-" $name]
    continue
  }
  set data   [get_pins -quiet -of_objects $inst -filter "name == D"]
  set scan   [get_pins -quiet -of_objects $inst -filter "name == SI"]
  set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
  puts $out [format "register\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $name \
               [value $clock arrival_${kind}_rise] \
               [value $data slack_max] [value $data slack_min] \
               [value $scan slack_max] [value $scan slack_min] \
               [value $output slack_max] [value $output slack_min]]
}

# ==============================================================================
# Pins
# ==============================================================================

# Slack through each pin of the cells that drive the named endpoints, two
# levels back
proc drivers { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    return {}
  }
  return [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
}

foreach endpoint $::env(TCF_MEASURE_ENDPOINTS) {
  set level [drivers [get_pins $endpoint]]
  set cells $level
  foreach inst $level {
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      set cells [concat $cells [drivers $input]]
    }
  }
  foreach inst $cells {
    foreach pin [get_pins -of_objects $inst] {
      puts $out [format "pin\t%s\t%s\t%s" [get_full_name $pin] [value $pin slack_max] [value $pin slack_min]]
    }
  }
}

puts $out "# end"
close $out
