# CLOCK
create_clock -name clk_core -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# MODE
# scan_en is held low in the functional mode; its tree is timed in shift, at the scan clock.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table macro has a typical view only, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVERS AND LOADS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $outputs

# PORT BUDGETS
# Inputs come from the top's spine-stage registers and outputs go to them, within about 100 um, so the outside
# takes 45% of the period each way: 424 ps for clock to output, buffered wire and skew, leaving 489 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 424 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 424 $outputs
set_output_delay {*}$outside -min 0 $outputs
