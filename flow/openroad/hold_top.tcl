set corner [string tolower $::env(CORNER)]
set corners [list $corner]
source flow/openroad/load_top.tcl
source flow/openroad/hold_moves.tcl
read_db $build/$::env(STAGE).odb

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CONSTRAINTS
# The scan budgets' reference register is picked by its clock arrival when the SDC is read, so the
# parasitics come first. Read before them, the SDC picked a register 38 ps off the mean at SS.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

foreach pattern $repair_dont_use {
  set_dont_use [get_lib_cells $pattern]
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# HOLD REPAIR
# One corner is loaded, so the latencies of the AXI clock and the forwarded clocks are that corner's
# own. Only paths to and from the AXI clocks and from the detector inputs are repaired here, since this
# session cannot see setup at the other corner. The AXI paths have over 200 ps of
# setup slack at SS and get a margin for the routed parasitics, since the routing stage leaves them
# out. The detector inputs get no margin and only the smallest delay cell: every delay cell there costs
# about 2.5 times its FF delay at SS, and their pin registers' lead leaves most of them hold at FF
# without one. Given HB4xp67, repair put 113 ps (SS) in front of 50 of them for 3 ps of hold at FF.
set_false_path -hold -from [all_registers -clock {clk_core clk_ref}] -to [get_clocks {clk_core clk_ref clk_core_out}]
puts [format "%s hold WNS before %.2f ps" $corner [expr {[sta::worst_slack_cmd min] * 1e12}]]
set_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 0 -verbose
unset_dont_use [get_lib_cells {HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
set_false_path -hold -from [get_ports det_*]
set hold_margin 15                      ;# ps
repair_timing -hold -hold_margin $hold_margin -verbose

# AXI INPUTS IN SHIFT
# In shift every port is timed from the mean clk_scan arrival, which lies ahead of the AXI registers'
# branch, so the AXI inputs that held here with 15 ps to spare missed hold in shift by up to 30 ps at FF
# (top_route_5). This session cannot time shift, since OpenSTA passes no edge through the AXI clock gate
# with its test enable held, so the AXI inputs get a functional margin that covers that offset. With 60 ps
# they read 37 ps functional once routed and -27.5 ps in shift (top_route_6): shift reads them 65 ps lower
# and routing took 23 ps, so the margin is 100 ps. Their setup slack at SS is hundreds of picoseconds.
# The spine stages beside the partition pins are spread again after the delay cells come in
# (flow/openroad/hold_moves.tcl).
if {$corner eq "ff"} {
  set_false_path -hold -from [all_registers]
  set_false_path -hold -from [get_ports scan_in*]
  set axi_input_margin 100              ;# ps
  repair_timing -hold -hold_margin $axi_input_margin -verbose
}
spread_pin_edges
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "%s hold WNS after %.2f ps, setup WNS %.2f ps" $corner [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [expr {[sta::worst_slack_cmd max] * 1e12}]]

write_db $build/$::env(STAGE).odb
report_checks -path_delay min -group_path_count 10 -format end > $build/reports/$::env(STAGE)_hold_$corner.rpt
