# sob functional mode
# Times in ps, capacitances in fF

# Root clock
create_clock -name clk_core -period 943 [get_ports clk_core]

# Divided clocks
# The clock gates u_gate_half and u_gate_qtr pass clk_core pulses to the hub's
# clock muxes, so each divided clock is declared on its mux output, where its
# tree starts. The edges are the gates' own: clk_half is high for the first
# half of every second clk_core cycle and clk_qtr for the first half of every
# fourth, rising together with clk_half, so paths between the three clocks are
# timed as the silicon launches and captures them.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 5} [get_pins u_clock_hub/u_mux_half/u_cell/Y]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 9} [get_pins u_clock_hub/u_mux_qtr/u_cell/Y]

# Mode pins
# Functional mode holds the hub muxes on their functional clocks and the clock
# gates' test enables low. scan_clk then reaches no register.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Uncertainty
set_clock_uncertainty -setup 28.3 [get_clocks clk_core]
set_clock_uncertainty -setup 56.6 [get_clocks clk_half]
set_clock_uncertainty -setup 113.2 [get_clocks clk_qtr]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_half clk_qtr}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Capture ports and divider align, clk_core
set outside [at_mean_arrival clk_core]
set core_inputs [get_ports -filter "direction == input" {cap0_* cap1_* div_align}]
set core_outputs [get_ports -filter "direction == output" {cap0_* cap1_*}]
set_input_delay {*}$outside -max 425 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 425 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# Scan inputs
# scan_in holds still in functional mode and reaches only the scan inputs of
# flops whose scan_en is 0. Like an asynchronous input it is bounded to one
# clk_core period from the pin, without a hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]

# Fabric port, clk_half
set outside [at_mean_arrival clk_half]
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$outside -max 755 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 945 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Message channel, clk_qtr
set outside [at_mean_arrival clk_qtr]
set message_inputs [get_ports -filter "direction == input" msg_*]
set message_outputs [get_ports -filter "direction == output" msg_*]
set_input_delay {*}$outside -max 1700 $message_inputs
set_input_delay {*}$outside -min 0 $message_inputs
set_output_delay {*}$outside -max 1700 $message_outputs
set_output_delay {*}$outside -min 0 $message_outputs

# Register port, clk_qtr
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$outside -max 1320 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 1320 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Resets
# rst_core_n, rst_half_n and rst_qtr_n are asynchronous and enter only the first
# stage of their domain's synchronizer. Each is bounded to one period of its
# domain from the pin, so that an assertion is sampled within a known number of
# edges. Hold has no meaning on an asynchronous input and is not checked.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1886 -from [get_ports rst_half_n]
set_false_path -hold -from [get_ports rst_half_n]
set_max_delay -ignore_clock_latency 3772 -from [get_ports rst_qtr_n]
set_false_path -hold -from [get_ports rst_qtr_n]

# The hub also synchronizes rst_half_n and rst_qtr_n on clk_core, for the
# divider's align rule, so those copies are bounded to one clk_core period.
set_max_delay -ignore_clock_latency 943 -from [get_ports {rst_half_n rst_qtr_n}] -to [get_clocks clk_core]
