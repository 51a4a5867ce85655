# sob scan shift mode
# Times in ps, capacitances in fF

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Mode pins
# Shift mode sends scan_clk through the three hub muxes to every scan flop, and
# the flops and clock gates take their test inputs.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# clk_core is held low while the chains shift. It clocks only the hub's divider
# count and reset copies, which sit outside the chains, so they hold their state.
set_case_analysis 0 [get_ports clk_core]

# Uncertainty
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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

# Every port, scan_clk
set outside [at_mean_arrival scan_clk]
set inputs [delete_from_list [all_inputs] [get_ports {scan_clk clk_core}]]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
