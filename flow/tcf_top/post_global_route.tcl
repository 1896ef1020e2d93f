# ==============================================================================
# post_global_route.tcl : timing repair on global routing parasitics
# ==============================================================================

# Timing alone is repaired on the global routes. The slew repair put its
# buffers over the partitions, and eleven of them found no site even within
# the top's wide displacement (DPL-0036, run r19). Buffer removal crashed
# this repair on the routed top (a segmentation fault in UnbufferMove, run
# r18), so it is left out too.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup_margin $::env(TCF_GRT_SETUP_MARGIN) -hold_margin $::env(TCF_GRT_HOLD_MARGIN) \
  -max_buffer_percent 5 -skip_buffer_removal -verbose

set placement_arguments {}
if { [info exists ::env(TCF_DETAIL_PLACEMENT_ARGS)] } {
  set placement_arguments $::env(TCF_DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_arguments
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_timing.rpt

estimate_parasitics -global_routing
puts "post_global_route: after the repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
