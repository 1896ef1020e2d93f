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

read_db $::env(RESULTS_DIR)/$::env(TCF_VIEW_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model would count the port driver into every arc
set ::abstract_view 1
read_sdc $::env(TCF_VIEW_SDC)

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
set view_dir $::env(TCF_VIEW_DIR)
# Each corner's library needs a name of its own, or the timer keeps the
# first one read for every corner.
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
