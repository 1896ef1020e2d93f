# ==============================================================================
# handoff_mode.tcl : resolved SDC of one mode, routed netlist
# ==============================================================================

foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# The port budgets in the SDC count from the register nearest the mean clock
# arrival, so the parasitics are read first and that register is found on
# the routed tree.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The source SDC calls the sign-off helpers, so the hand-off gets the
# constraints as the timer holds them. write_sdc gives its values in the
# session's units but writes no set_units, so that line is put first.
set sdc_file $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp $sdc_file.body
set body_file [open $sdc_file.body]
set body [read $body_file]
close $body_file
file delete $sdc_file.body

set units "-time [sta::unit_scale_abbrev_suffix time] -capacitance [sta::unit_scale_abbrev_suffix capacitance]"
set sdc [open $sdc_file w]
puts $sdc "set_units $units"
puts -nonewline $sdc $body
close $sdc

if { ![info exists ::env(HANDOFF_NETLIST)] } {
  exit
}

# Taps, fill and other cells without function are left out, by the rule that
# the flow's 6_final.v follows
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER
                    CORE_ANTENNACELL CORE_WELLTAP ENDCAP*}
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    set type [$master getType]
    set physical 0
    foreach pattern $physical_types {
      if { [string match $pattern $type] } {
        set physical 1
      }
    }
    if { $physical } {
      lappend physical_only $name
      continue
    }
    set signal_pins 0
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 && [get_lib_cells -quiet */$name] eq "" } {
      lappend physical_only $name
    }
  }
}

write_verilog -remove_cells $physical_only $::env(HANDOFF_NETLIST)
