# ==============================================================================
# tcf_top.sdc : top clocks, interfaces and the ring crossing
# ==============================================================================

set_units -time ps -capacitance fF

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# Scan enable is constant within a mode
set_case_analysis $scan_mode [get_ports scan_en]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==============================================================================
# Port environment
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set prev_inputs  [get_ports {prev_valid prev_data[*]}]
set cur_inputs   [get_ports {cur_valid cur_data[*]}]
set out_outputs  [get_ports {out_valid out_data[*]}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# ==============================================================================
# Stream interfaces on core_clk
# ==============================================================================

if { $scan_mode } {
  set prev_budget 4000
  set cur_budget  4000
  set out_budget  4000
} else {
  set prev_budget 500
  set cur_budget  625
  set out_budget  560
}

set_input_delay  {*}$core_outside -max $prev_budget $prev_inputs
set_input_delay  {*}$core_outside -min 0            $prev_inputs
set_output_delay {*}$core_outside -max $prev_budget [get_ports prev_ready]
set_output_delay {*}$core_outside -min 0            [get_ports prev_ready]

set_input_delay  {*}$core_outside -max $cur_budget  $cur_inputs
set_input_delay  {*}$core_outside -min 0            $cur_inputs
set_output_delay {*}$core_outside -max $cur_budget  [get_ports cur_ready]
set_output_delay {*}$core_outside -min 0            [get_ports cur_ready]

set_output_delay {*}$core_outside -max $out_budget  $out_outputs
set_output_delay {*}$core_outside -min 0            $out_outputs

# ==============================================================================
# Register ring on ring_clk
# ==============================================================================

set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ==============================================================================
# Scan ports
# ==============================================================================

# Chains 0 to 6 hold the top's core_clk flops and go on through the
# partitions. Chain 7 holds the ring node's ring_clk flops alone and passes no
# partition, so its ports are timed like the ring interface.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_in  [get_ports {scan_in[7]}]
set ring_scan_out [get_ports {scan_out[7]}]

# In function mode the chains still reach the scan inputs of the flops, so
# the core_clk scan ports get half a period there.
if { $scan_mode } {
  set scan_budget 4000
} else {
  set scan_budget [expr {0.5 * $core_period}]
}

set_input_delay  {*}$core_outside -max $scan_budget [concat $core_scan_in [get_ports scan_en]]
set_input_delay  {*}$core_outside -min 0            [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out
set_input_delay  {*}$ring_outside -max 4000 $ring_scan_in
set_input_delay  {*}$ring_outside -min 0    $ring_scan_in
set_output_delay {*}$ring_outside -max 4000 $ring_scan_out
set_output_delay {*}$ring_outside -min 0    $ring_scan_out

# ==============================================================================
# Reset pins
# ==============================================================================

set reset_ports        [get_ports {core_rst_n ring_rst_n}]
set reset_first_stages [get_pins -hierarchical {*u_reset*u_sync_*stage1*/D}]

# The reset pins are asynchronous and each feeds only synchronizer first
# stages in both clocks. A 1 ns bound, inside one core_clk period, keeps the
# two clocks from seeing one edge more than a cycle apart.
set_max_delay -ignore_clock_latency 1000 -from $reset_ports -to $reset_first_stages

# Hold has no meaning for an asynchronous pin into a synchronizer
set_false_path -hold -from $reset_ports -to $reset_first_stages

# ==============================================================================
# Ring crossing
# ==============================================================================

# The receiving side acts on a held word only two of its own clock edges after
# the toggle's first stage has captured it. Bounding toggle and words to one
# core_clk period, the faster clock, keeps their skew far inside that window
# in both directions and leaves the first stage a full cycle to resolve.
set crossing_bound 1250

set request_toggle   [get_cells -hierarchical {*u_link*request_toggle*}]
set request_words    [get_cells -hierarchical {*u_link*request_write* *u_link*request_address* *u_link*held_data*}]
set request_stage    [get_pins  -hierarchical {*u_sync_request*stage1*/D}]
set acknowledge      [get_cells -hierarchical {*u_access*acknowledge_toggle*}]
set response_words   [get_cells -hierarchical {*u_access*response_bad* *u_access*response_data*}]
set acknowledge_stage [get_pins -hierarchical {*u_sync_acknowledge*stage1*/D}]

# Request toggle, ring_clk into the core synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $request_toggle -to $request_stage

# Request words, qualified by the synchronized toggle
set_max_delay -ignore_clock_latency $crossing_bound -from $request_words -to [get_clocks core_clk]

# Acknowledge toggle, core_clk into the ring synchronizer
set_max_delay -ignore_clock_latency $crossing_bound -from $acknowledge -to $acknowledge_stage

# Response words, qualified by the synchronized acknowledge
set_max_delay -ignore_clock_latency $crossing_bound -from $response_words -to [get_clocks ring_clk]

# Hold across asynchronous clocks has no meaning, so the same four groups drop it
set_false_path -hold -from $request_toggle -to $request_stage
set_false_path -hold -from $request_words  -to [get_clocks core_clk]
set_false_path -hold -from $acknowledge    -to $acknowledge_stage
set_false_path -hold -from $response_words -to [get_clocks ring_clk]
