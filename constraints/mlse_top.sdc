# CLOCKS
create_clock -name clk_core -period 941.176 [get_pins u_pll/clk_out]
create_clock -name clk_ref -period 4705.88 [get_ports ref_clk]

# The divider's flop enables a clock gate, which passes every other pulse of clk_core. The divided clock
# is defined on that gate, since the tree builder cannot start a clock on a flop's output. It is high for
# one pulse of clk_core, so it rises at the first and fifth edges of clk_core and falls at the second.
create_generated_clock -name clk_axi -master_clock clk_core -edges {1 2 5} \
  -source [get_pins u_clkgen.u_axi_gate.u_icg/CLK] [get_pins u_clkgen.u_axi_gate.u_icg/GCLK]

# Forwarded copies of the core and AXI clocks, defined on their ports.
create_generated_clock -name clk_core_out -master_clock clk_core -divide_by 1 \
  -source [get_pins u_pll/clk_out] [get_ports clk_core_out]
create_generated_clock -name clk_axi_out -master_clock clk_axi -divide_by 1 \
  -source [get_pins u_clkgen.u_axi_gate.u_icg/GCLK] [get_ports clk_axi_out]

set_clock_uncertainty -setup 28 [get_clocks {clk_core clk_core_out clk_ref}]
set_clock_uncertainty -setup 55 [get_clocks {clk_axi clk_axi_out}]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# The functional mode runs with test_mode low, so the PLL drives the root clock and the divider gates
# clk_axi.
set_case_analysis 0 [get_ports test_mode]

# scan_en is held low in the functional mode, as test_mode is; its tree is timed in shift, at the scan
# clock.
set_case_analysis 0 [get_ports scan_en]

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

# DETECTOR
# The detector runs on clk_core_out, so its side takes 612 ps of the period each way from that pin.
set detector_budget 612
set_input_delay -clock clk_core_out -max $detector_budget [get_ports det_*]
set_input_delay -clock clk_core_out -min 0 [get_ports det_*]
set_output_delay -clock clk_core_out -max $detector_budget [get_ports upd_*]
set_output_delay -clock clk_core_out -min 0 [get_ports upd_*]

# AXI
# The AXI master runs on clk_axi_out, and its side takes 750 ps each way from that pin.
set axi_budget 750
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay -clock clk_axi_out -max $axi_budget $axi_inputs
set_input_delay -clock clk_axi_out -min 0 $axi_inputs
set_output_delay -clock clk_axi_out -max $axi_budget $axi_outputs
set_output_delay -clock clk_axi_out -min 0 $axi_outputs

# SCAN PORTS
# The scan inputs take the tester's 200 ps in the functional mode too, and the chain ends, which are
# registers, the partitions' 424 ps.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 200 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 424 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# RESETS
# Both resets are asynchronous and reach only the capture stages of the reset synchronizers, which
# release them on their own clocks. The bound of one core period keeps every capture stage of a reset
# within one cycle of the fastest clock that samples it.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_axi_n}] 941.176

# Asynchronous resets have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

# CROSSINGS
# The reference is asynchronous to the PLL output, and every signal between them passes a two-flop
# synchronizer or is qualified by one. Each crossing is therefore bounded rather than timed.

# clock_run enters its synchronizer on the root clock within one core period, so the restart of the
# clocks after a relock takes the cycles that the specification counts.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_core] 941.176

# The acknowledge, lock and lock-lost toggles enter their synchronizers within one AXI period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_axi] 1882.35

# The load request and the configuration word that it qualifies arrive within one AXI period. The word
# is sampled two reference periods after the request, so this bound also keeps their skew far below that.
set_max_delay -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_ref] 1882.35

# The reset of the AXI copy of the word (rst_pll_axi, on the core clock), whose end arms the PLL control for
# requests, arrives within the same AXI period, so that the request that it cleared has passed its own
# synchronizer a reference cycle before the control is armed.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ref] 1882.35

# Synchronized crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks {clk_core clk_axi}]

# Synchronized crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_ref]

# Synchronized crossings have no hold relation between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ref]
