# ==============================================================================
# handoff_model.tcl : one-corner timing model and abstract of a level
# ==============================================================================

# Written as flow/scripts/write_views.tcl writes the partitions' views, one
# corner a session, because with several corners loaded every view takes the
# slow corner's delays.
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty -corner $corner $library
}

read_db $::env(HANDOFF_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints
set ::clock_tree_built 1
set ::abstract_view 1

# The top's SDC sets a driving cell on every input whatever ::abstract_view
# says, and write_timing_model would add that driver to every arc. The
# command is stubbed out while the SDC is read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell { args } {}
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename handoff_set_driving_cell set_driving_cell

# Routed parasitics
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
set_clock_latency -source 0 [all_clocks]

# Views
set design [[ord::get_db_block] getName]
set view_dir $::env(HANDOFF_DIR)
write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
