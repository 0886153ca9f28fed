# CLOCK
create_clock -name clk_scan -period 4000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# scan_en is left free and takes the port budget below, so its tree is timed at the scan clock. The
# functional paths are timed with it, at the same clock.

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
# The chains pass from the top's scan segment to this partition's and on through the spine stages,
# so the outside takes 45% of the shift period each way, as in the functional mode.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 1800 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1800 $outputs
set_output_delay {*}$outside -min 0 $outputs

# scan_en crosses the top's tree before it reaches this partition: the top takes 1.8 ns outside its own
# pin and 0.9 ns for its tree to the partitions' pins, which leaves this partition's tree about 1.1 ns.
set_input_delay {*}$outside -max 2700 [get_ports scan_en]
