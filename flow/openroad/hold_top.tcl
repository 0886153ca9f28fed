set corner [string tolower $::env(CORNER)]
set corners [list $corner]
source flow/openroad/load_top.tcl
read_db $build/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

foreach pattern $repair_dont_use {
  set_dont_use [get_lib_cells $pattern]
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# HOLD REPAIR
# One corner is loaded, so the AXI clock's latency is that corner's own. Only paths to and from the AXI
# clock are repaired here, since this session cannot see setup at the other corner, and those paths
# have over 200 ps of setup slack at SS. With every path in, the FF session took the detector inputs
# to -156 ps of setup at SS. The margin leaves room for the routed parasitics, since the routing
# stage repairs hold with the AXI paths left out.
set_false_path -hold -from [get_clocks {clk_core clk_ref}] -to [get_clocks {clk_core clk_ref}]
set hold_margin 15                      ;# ps
puts [format "%s hold WNS before %.2f ps" $corner [expr {[sta::worst_slack_cmd min] * 1e12}]]
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "%s hold WNS after %.2f ps, setup WNS %.2f ps" $corner [expr {[sta::worst_slack_cmd min] * 1e12}] \
  [expr {[sta::worst_slack_cmd max] * 1e12}]]

write_db $build/$::env(STAGE).odb
report_checks -path_delay min -group_path_count 10 -format end > $build/reports/$::env(STAGE)_hold_$corner.rpt
