# ============================================================================
# mie_shift.sdc  Top level, scan shift mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================

set shift_period     10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name mgmt_clk -period $shift_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Shift holds the scan enable, which also opens every register clock gate
# while the SRAM gates stay closed, and test mode, which takes each reset
# straight from its port.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while the chains shift, or the
# flops would clear instead of shifting.
set_case_analysis 1 [get_ports {core_rst_n mgmt_rst_n}]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         4.0                                [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mgmt [at_mean_arrival mgmt_clk]

set port_budget      [expr {0.3 * $shift_period}]

# ============================================================================
# core_clk: streams, pads, expected MACs, results, chains 0 to 14
# ============================================================================

set core_in          [get_ports -filter "direction == input"  {wrd_* rdd_* pad_* exp_* mac_* vfy_*}]
set core_out         [get_ports -filter "direction == output" {wrd_* rdd_* pad_* exp_* mac_* vfy_*}]
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_in  [get_ports "scan_in\[$chain\]"]
    lappend core_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max $port_budget $core_in
set_input_delay  {*}$core -min 0.0          $core_in
set_output_delay {*}$core -max $port_budget $core_out
set_output_delay {*}$core -min 0.0          $core_out

# ============================================================================
# mgmt_clk: APB3, chain 15
# ============================================================================

set mgmt_in          [get_ports -filter "direction == input"  {apb_* scan_in[15]}]
set mgmt_out         [get_ports -filter "direction == output" {apb_* scan_out[15]}]

set_input_delay  {*}$mgmt -max $port_budget $mgmt_in
set_input_delay  {*}$mgmt -min 0.0          $mgmt_in
set_output_delay {*}$mgmt -max $port_budget $mgmt_out
set_output_delay {*}$mgmt -min 0.0          $mgmt_out

# ============================================================================
# Crossings between core_clk and mgmt_clk
# ============================================================================

# Chains never cross clocks, and the functional crossings keep the bound of
# the functional mode: one core period from launch to capture.
set_max_delay 943.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay 943.0 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# The two clocks come from separate tester pins, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry 10% at every corner.
set srams            [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late  1.10 -cell_delay $srams
