# ==============================================================================
# tcf_partition.sdc : clock, derates and port budgets of a partition
# ==============================================================================

set_units -time ps -capacitance fF

# ==============================================================================
# core_clk
# ==============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# Scan enable is constant within a mode
set_case_analysis $scan_mode [get_ports scan_en]

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# Memory views are typical only, so they carry 10%. The check derate is raised
# at both ends because an early factor below one would shrink the hold window.
foreach memory $memory_cells {
  set memory_lib_cells [get_lib_cells */$memory]
  set_timing_derate -early 0.90 -cell_delay $memory_lib_cells
  set_timing_derate -late  1.10 -cell_delay $memory_lib_cells
  set_timing_derate -early 1.10 -cell_check $memory_lib_cells
  set_timing_derate -late  1.10 -cell_check $memory_lib_cells
}

# ==============================================================================
# Port environment
# ==============================================================================

# Abstracts are written without the driver, because write_timing_model
# would add its delay to every arc of the view.
if { ![info exists ::abstract_view] } {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ==============================================================================
# Partition ports on core_clk
# ==============================================================================

# A top register drives every input and captures every output, so the
# boundary path is split 70% outside and 30% inside.
source /opt/signoff/sdc.tcl
set outside        [at_mean_arrival core_clk]
set boundary_delay [expr {0.7 * $core_period}]

set_input_delay  {*}$outside -max $boundary_delay [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0               [all_inputs -no_clocks]
set_output_delay {*}$outside -max $boundary_delay [all_outputs]
set_output_delay {*}$outside -min 0               [all_outputs]
