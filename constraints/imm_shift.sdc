# Scan shift mode (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 -waveform {0 5000} [get_ports core_clk]
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

set_clock_uncertainty -setup 60 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 10 [get_clocks {core_clk axi_clk}]

# Chains change clock through lockup latches, and the 20 ps skew between the
# two clock pins applies to those hand-overs as well.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 80
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 80
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold 30
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold 30

# Test controls
# scan_mode holds the synchronized resets inactive during shift and capture.
set_case_analysis 1 [get_ports scan_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the derate.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x32 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set axi_arrival [at_mean_arrival axi_clk]

# Core-clock ports
set core_inputs [get_ports {llr_* dec_* scan_in*}]
set core_outputs [get_ports {irq status_* scan_out*}]
set_input_delay {*}$core_arrival -max 3000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 3000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# Scan enable
# scan_en is left free so that shift and capture are both timed at the shift
# clock. It reaches scan flops and clock gates of both clocks and carries the
# port budget against each of them.
set_input_delay {*}$core_arrival -max 3000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$axi_arrival -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$axi_arrival -min 0 -add_delay [get_ports scan_en]

# AXI4-Lite
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_arrival -max 3000 $axi_inputs
set_input_delay {*}$axi_arrival -min 0 $axi_inputs
set_output_delay {*}$axi_arrival -max 3000 $axi_outputs
set_output_delay {*}$axi_arrival -min 0 $axi_outputs

# Resets
# core_rst_n is asynchronous and enters a two-flop synchronizer, so its wire
# is bounded as in functional mode instead of a budget.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] 1000
# Hold has no meaning on the asynchronous core_rst_n.
set_false_path -hold -from [get_ports core_rst_n]
# axi_rst_n is asynchronous and enters a two-flop synchronizer, so its wire
# is bounded as in functional mode instead of a budget.
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] 1000
# Hold has no meaning on the asynchronous axi_rst_n.
set_false_path -hold -from [get_ports axi_rst_n]
