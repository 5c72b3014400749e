# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_noc -period 10000 [get_ports clk_noc]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it gets twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# MODE
# Scan shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: clock gates open and reset synchronizers bypassed.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set data_inputs [delete_from_list [all_inputs] [get_ports {clk_core clk_noc}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# FACE LINKS
# Shift keeps the functional budgets, so hold is timed against the same outside paths.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set link_inputs [get_ports link_*_rx_* -filter "direction == input"]
set link_inputs [concat $link_inputs [get_ports link_*_tx_credit*]]
set link_outputs [get_ports link_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 400 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# NOC PORT
# The router sits at the tile's south-west corner; the budget includes the wire to the foot of the spine.
set noc_outside [at_mean_arrival clk_noc]
set noc_inputs [get_ports noc_* -filter "direction == input"]
set noc_outputs [get_ports noc_* -filter "direction == output"]
set_input_delay {*}$noc_outside -max 280 $noc_inputs
set_input_delay {*}$noc_outside -min 0 $noc_inputs
set_output_delay {*}$noc_outside -max 280 $noc_outputs
set_output_delay {*}$noc_outside -min 0 $noc_outputs

# SCAN AND TEST PORTS
# Chains 0 to 4 shift on clk_core and chain 5 on clk_noc; functional mode still times their ports.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_en test_mode}]
set_input_delay {*}$core_outside -max 400 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_output_delay {*}$core_outside -max 400 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$noc_outside -max 280 [get_ports {scan_in[5]}]
set_input_delay {*}$noc_outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$noc_outside -max 280 [get_ports {scan_out[5]}]
set_output_delay {*}$noc_outside -min 0 [get_ports {scan_out[5]}]

# RESETS
# Each reset port is launched by its own domain's clock at the mean arrival, so that every input has
# an input delay. The ports are asynchronous, so the maximum delay below is the bound that applies.
set_input_delay {*}$core_outside 0 [get_ports rst_core_n]
set_input_delay {*}$noc_outside 0 [get_ports rst_noc_n]
# Asserted asynchronously, released through a two-stage synchronizer in each domain.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_noc_n}]
# The synchronizers' own flops take any release timing, so no hold bound applies.
set_false_path -hold -from [get_ports {rst_core_n rst_noc_n}]

# CLOCK CROSSINGS
# Gray pointers and synchronized levels: the skew between bits stays under one shift clock period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
# Same bound in the other direction, one shift clock period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
# Crossings go through two-flop synchronizers, so hold between the clocks has no meaning.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
# Same for the other direction.
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]
