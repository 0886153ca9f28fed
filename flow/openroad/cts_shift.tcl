set corners {ss ff}
source flow/openroad/load.tcl
read_db $build/cts.odb

set block [ord::get_db_block]
set reports $build/reports

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/${design}_shift.sdc
set_propagated_clock [all_clocks]

foreach pattern $repair_dont_use {
  set_dont_use [get_lib_cells $pattern]
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

# SCAN ENABLE HOLD
# scan_en is timed only in shift, where on the tree's estimates it reached two flops 19 ps (FF) and
# 13 ps (SS) inside their hold window. Its paths alone are repaired here, at both corners; the functional
# repairs that follow cover every other path, whose hold is the same in both modes.
set other_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ne $scan_enable_port} {
    lappend other_inputs $port
  }
}
set_false_path -hold -from [all_registers]
set_false_path -hold -from $other_inputs
set hold_margin 10                      ;# ps, as the tree stage's functional repair
set file [open $reports/cts_shift.rpt w]
puts $file [format "scan enable hold WNS before %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
repair_timing -hold -hold_margin $hold_margin -verbose
puts $file [format "scan enable hold WNS after %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $file

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/cts.odb
