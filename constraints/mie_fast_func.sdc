# ============================================================================
# mie_fast_func.sdc  Speed grade top level, functional mode
# ============================================================================
# Times in ps, capacitances in fF.

# ============================================================================
# Clocks
# ============================================================================

set core_period      833.0
set mgmt_period      5000.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Functional mode: no shift, and the reset synchronisers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Port drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         4.0                                [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set mgmt [at_mean_arrival mgmt_clk]

# ============================================================================
# core_clk: data streams, south
# ============================================================================

set stream_in        [get_ports -filter "direction == input"  {wrd_* rdd_*}]
set stream_out       [get_ports -filter "direction == output" {wrd_* rdd_*}]

set_input_delay  {*}$core -max 336.0 $stream_in
set_input_delay  {*}$core -min   0.0 $stream_in
set_output_delay {*}$core -max 336.0 $stream_out
set_output_delay {*}$core -min   0.0 $stream_out

# ============================================================================
# core_clk: one-time pads, west
# ============================================================================

set pad_in           [get_ports -filter "direction == input"  pad_*]
set pad_out          [get_ports -filter "direction == output" pad_*]

set_input_delay  {*}$core -max 292.0 $pad_in
set_input_delay  {*}$core -min   0.0 $pad_in
set_output_delay {*}$core -max 292.0 $pad_out
set_output_delay {*}$core -min   0.0 $pad_out

# ============================================================================
# core_clk: expected MACs, north
# ============================================================================

set expected_in      [get_ports -filter "direction == input"  exp_*]
set expected_out     [get_ports -filter "direction == output" exp_*]

set_input_delay  {*}$core -max 372.0 $expected_in
set_input_delay  {*}$core -min   0.0 $expected_in
set_output_delay {*}$core -max 372.0 $expected_out
set_output_delay {*}$core -min   0.0 $expected_out

# ============================================================================
# core_clk: MAC and verify results, north
# ============================================================================

set result_in        [get_ports -filter "direction == input"  {mac_* vfy_*}]
set result_out       [get_ports -filter "direction == output" {mac_* vfy_*}]

set_input_delay  {*}$core -max 416.0 $result_in
set_input_delay  {*}$core -min   0.0 $result_in
set_output_delay {*}$core -max 416.0 $result_out
set_output_delay {*}$core -min   0.0 $result_out

# ============================================================================
# mgmt_clk: APB3, east
# ============================================================================

set apb_in           [get_ports -filter "direction == input"  apb_*]
set apb_out          [get_ports -filter "direction == output" apb_*]

set_input_delay  {*}$mgmt -max 2000.0 $apb_in
set_input_delay  {*}$mgmt -min    0.0 $apb_in
set_output_delay {*}$mgmt -max 2000.0 $apb_out
set_output_delay {*}$mgmt -min    0.0 $apb_out

# ============================================================================
# Scan ports, east
# ============================================================================

# Chains 0 to 14 hold the core flops and chain 15 the management flops.
# Nothing shifts in this mode, so the ports keep the shift mode's share of
# 30% of their clock.
set core_scan_in     {}
set core_scan_out    {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set mgmt_scan_in     [get_ports {scan_in[15]}]
set mgmt_scan_out    [get_ports {scan_out[15]}]
set core_scan_budget [expr {0.3 * $core_period}]
set mgmt_scan_budget [expr {0.3 * $mgmt_period}]

set_input_delay  {*}$core -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core -min 0.0               $core_scan_in
set_output_delay {*}$core -max $core_scan_budget $core_scan_out
set_output_delay {*}$core -min 0.0               $core_scan_out
set_input_delay  {*}$mgmt -max $mgmt_scan_budget $mgmt_scan_in
set_input_delay  {*}$mgmt -min 0.0               $mgmt_scan_in
set_output_delay {*}$mgmt -max $mgmt_scan_budget $mgmt_scan_out
set_output_delay {*}$mgmt -min 0.0               $mgmt_scan_out

# ============================================================================
# Asynchronous resets
# ============================================================================

set resets           [get_ports {core_rst_n mgmt_rst_n}]

# Each reset clears its synchroniser asynchronously, and the release is
# resynchronised there, so its wire to the clear pins gets one core period.
set_max_delay $core_period -ignore_clock_latency -from $resets -to [all_registers -async_pins]
# An asynchronous release has no hold relation to either clock; the
# synchronisers take it.
set_false_path -hold -from $resets -to [all_registers -async_pins]

# ============================================================================
# Crossings between core_clk and mgmt_clk
# ============================================================================

# The APB bridge crosses by a four-phase handshake through two-stage
# synchronisers, with address, data and response held stable, and each reset
# is synchronised into the other domain. The bound keeps every crossing wire
# within one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
# The two clocks are asynchronous, so no hold relation exists between them.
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
