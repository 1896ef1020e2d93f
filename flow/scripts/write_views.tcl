# ==============================================================================
# write_views.tcl : partition abstract and one-corner timing view
# ==============================================================================

# One corner a session, because with several loaded every view takes the
# slow corner's clock-to-output.
set corner $::env(TCF_VIEW_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}

set source_odb $::env(RESULTS_DIR)/$::env(TCF_VIEW_SOURCE)
read_db $source_odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A database past the clock tree is timed on its tree and its extracted
# parasitics. The port budgets then count from the built tree.
set spef [file rootname $source_odb].spef
set routed [file exists $spef]
if { $routed } {
  set ::clock_tree_built 1
}

# write_timing_model would count the port driver into every arc
set ::abstract_view 1
read_sdc $::env(TCF_VIEW_SDC)

if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
set view_dir $::env(TCF_VIEW_DIR)
# Each corner's library needs a name of its own, or the timer keeps the
# first one read for every corner.
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

# Mean clock arrival at the registers, which the top's tree allows for
if { $routed } {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDF* [[$inst getMaster] getName]] } {
      lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    }
  }
  set latency [open $view_dir/${design}_$corner.latency w]
  puts $latency [format "%.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $latency
}

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
