# ============================================================================
# mie_gfmul_shift.sdc  Multiplier partition, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# core_clk
# ============================================================================

set shift_period     10000.0

create_clock -name core_clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks core_clk]
set_clock_uncertainty -hold   8.0 [get_clocks core_clk]

# ============================================================================
# Mode
# ============================================================================

# Shift holds the scan enable, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         4.0                                [all_outputs]

# ============================================================================
# All ports
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set port_budget      [expr {0.3 * $shift_period}]
set data_inputs      [get_ports {rst_n in_valid in_a[*] in_b[*] scan_in}]
set data_outputs     [all_outputs]

set_input_delay  {*}$core -max $port_budget $data_inputs
set_input_delay  {*}$core -min 0.0          $data_inputs
set_output_delay {*}$core -max $port_budget $data_outputs
set_output_delay {*}$core -min 0.0          $data_outputs

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
