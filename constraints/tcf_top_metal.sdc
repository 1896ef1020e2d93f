# ==============================================================================
# tcf_top_metal.sdc : ring reset crossing of the metal tops
# ==============================================================================

# ==============================================================================
# Ring reset into the core side
# ==============================================================================

set ring_reset_register [get_cells -hierarchical {*u_reset*ring_reset*}]
set ring_reset_stage    [get_pins  -hierarchical {*u_sync_ring_core*stage1*/D}]

# The core side of the ring crossing takes the ring reset from the ring side's
# reset register through its two-stage synchronizer. The register is bounded
# to one core_clk period into the first stage, as the ring crossing's toggles
# are.
set_max_delay -ignore_clock_latency 1250 -from $ring_reset_register -to $ring_reset_stage

# Hold across the asynchronous clocks has no meaning for the first stage
set_false_path -hold -from $ring_reset_register -to $ring_reset_stage
