# CLOCKS
# In shift the bypass mux passes scan_clk to the root and test_mode holds the AXI clock gate open, so
# every scanned register runs on clk_scan. The reference bank is not scanned and keeps ref_clk.
create_clock -name clk_scan -period 4000 [get_ports scan_clk]
create_clock -name clk_ref -period 4705.88 [get_ports ref_clk]

# Forwarded copies of the root clock, defined on their ports.
create_generated_clock -name clk_core_out -master_clock clk_scan -divide_by 1 \
  -source [get_ports scan_clk] [get_ports clk_core_out]
create_generated_clock -name clk_axi_out -master_clock clk_scan -divide_by 1 \
  -source [get_ports scan_clk] [get_ports clk_axi_out]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds test_mode high, so the bypass mux selects the test clock and the root gate and the AXI
# clock gate are open. scan_en is left free and takes the port budget below, so its tree is timed at the
# scan clock, and the functional paths with it.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partitions' table macro has a typical view only, so its delays carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
# The tester drives and strobes every data port on clk_scan, and takes 45% of the shift period each way,
# as the partitions' shift budgets do.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]
set data_inputs [get_ports {det_* s_axi_* scan_in* scan_en} -filter "direction == input"]
set data_outputs [get_ports {upd_* s_axi_* scan_out*} -filter "direction == output"]
set_input_delay {*}$scan_outside -max 1800 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 1800 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# RESETS
# Both resets are asynchronous and reach only the capture stages of the reset synchronizers. The
# functional mode's bound of one core period is kept, since the wires are the same.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}] 941.176

# Asynchronous resets have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

# CROSSINGS
# The reference bank keeps running on ref_clk, asynchronous to the test clock, and its crossings pass the
# same synchronizers as in the functional mode. One clock now captures the crossings that the functional
# mode bounds at one core and at one AXI period, so both directions take the looser AXI period, which
# the same wires already meet there.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_scan] 1882.35

# The load request and the configuration word towards the reference bank, bounded as in the functional mode.
set_max_delay -ignore_clock_latency -from [get_clocks clk_scan] -to [get_clocks clk_ref] 1882.35

# Synchronized crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_scan]

# Synchronized crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks clk_ref]
