# ============================================================================
# mie_gfmul_fast_func.sdc  Speed grade multiplier partition, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# core_clk
# ============================================================================

set core_period      833.0

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in the functional mode; clock gates pass their enables.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         4.0                                [all_outputs]

# ============================================================================
# Operand and product ports
# ============================================================================

# The top spends most of the cycle on the operand multiplexers and the line
# combiner, so the block keeps its port paths to about a third of the period.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set operand_inputs   [get_ports {in_valid in_a[*] in_b[*] rst_n}]
set product_outputs  [get_ports {out_valid out_p[*]}]
set scan_inputs      [get_ports {scan_en scan_in}]
set scan_outputs     [get_ports scan_out]

set_input_delay  {*}$core -max 542.0 $operand_inputs
set_input_delay  {*}$core -min   0.0 $operand_inputs
set_output_delay {*}$core -max 542.0 $product_outputs
set_output_delay {*}$core -min   0.0 $product_outputs

# ============================================================================
# Scan ports
# ============================================================================

set_input_delay  {*}$core -max 250.0 $scan_inputs
set_input_delay  {*}$core -min   0.0 $scan_inputs
set_output_delay {*}$core -max 250.0 $scan_outputs
set_output_delay {*}$core -min   0.0 $scan_outputs

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
