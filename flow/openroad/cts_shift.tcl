set corners {ss ff}
source flow/openroad/load.tcl
read_db $build/cts.odb

set block [ord::get_db_block]
set reports $build/reports

# SCAN ENABLE TREE
# The tree stage builds the scan enable's tree by gain under the functional constraints, which hold
# scan_en low; on dim_route_7 that gave a chain of 14 buffers, 1.95 ns at SS from the pin. Here every load
# of that tree is hung on its input buffer, the other buffers are taken off, and the tree is built again
# by timing in shift, where scan_en has the port budget that leaves the top's tree its share of a flat
# path. The loads move before any parasitics are estimated (EST-0104).
set scan_port_net [[$block findBTerm $scan_enable_port] getNet]
set scan_input [lindex [$scan_port_net getITerms] 0]
if {[llength [$scan_port_net getITerms]] != 1 || ![regexp {^BUF} [[[$scan_input getInst] getMaster] getName]]} {
  error "$scan_enable_port drives [llength [$scan_port_net getITerms]] pins, not one input buffer"
}
set scan_buffer [$scan_input getInst]
set scan_tree {}
set scan_loads {}
set queue [list [[$scan_buffer findITerm Y] getNet]]
set tree_nets $queue
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend scan_tree $inst
      lappend queue [[$inst findITerm Y] getNet]
      lappend tree_nets [[$inst findITerm Y] getNet]
    } else {
      lappend scan_loads $iterm
    }
  }
}
foreach inst $scan_tree {
  odb::dbInst_destroy $inst
}
foreach net $tree_nets {
  odb::dbNet_destroy $net
}
set scan_net [odb::dbNet_create $block scan_enable_loads]
[$scan_buffer findITerm Y] connect $scan_net
foreach iterm $scan_loads {
  $iterm connect $scan_net
}
set scan_report "scan enable tree taken off: [llength $scan_tree] buffers, [llength $scan_loads] loads"
puts $scan_report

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

set old_count [llength [$block getInsts]]
rsz::fully_rebuffer [get_pins [$scan_buffer getName]/Y]
detailed_placement
estimate_parasitics -placement
set scan_setup [lindex [find_timing_paths -from [get_ports $scan_enable_port] -path_delay max -group_path_count 1] 0]
if {$scan_setup eq ""} {
  error "no timed path from $scan_enable_port in shift"
}
set scan_built "scan enable tree built again by timing: [expr {[llength [$block getInsts]] - $old_count}] buffers"
puts $scan_built
set scan_slack [format "scan enable setup WNS at SS after the rebuild %.2f ps" [get_property $scan_setup slack]]
puts $scan_slack
report_checks -from [get_ports $scan_enable_port] -path_delay max -format full_clock_expanded > $reports/cts_shift_scan_path.rpt

# SCAN ENABLE HOLD
# scan_en is timed only in shift. Its paths alone are repaired here, at both corners; the functional
# repairs of the tree stage cover every other path, whose hold is the same in both modes.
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
puts $file $scan_report
puts $file $scan_built
puts $file $scan_slack
puts $file [format "scan enable hold WNS before %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
repair_timing -hold -hold_margin $hold_margin -verbose
puts $file [format "scan enable hold WNS after %.2f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $file

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/cts.odb
