set corners {ss ff}
source flow/openroad/load.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

set block [ord::get_db_block]
set reports $build/reports

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach pattern $repair_dont_use {
  set_dont_use [get_lib_cells $pattern]
}

proc report_corners {file_name} {
  global corners
  set file [open $file_name w]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {side label} {max setup min hold} {
      puts $file [format "%s %-5s WNS %8.2f ps  TNS %10.2f ps" $corner $label \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
    }
  }
  close $file
}

# GLOBAL ROUTE
# Nothing is routed above M6, since the top runs its own buses over the partition on M7. Global
# routing stops with an error where it cannot clear the overflow.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners $reports/route_global.rpt

# REPAIR AT GLOBAL ROUTE
# Buffers from repair overlap their neighbours until detailed placement, which can move cells by
# several microns in the crowded strips. The moved nets are routed again and timed once more.
proc legalize_and_reroute {report} {
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report
  estimate_parasitics -global_routing
}

# Extracted parasitics read setup 23 ps worse and slews up to 7% higher than the global routes, so
# the margins here cover that.
set setup_margin 25                     ;# ps
set hold_margin 15                      ;# ps
repair_design -slew_margin 30 -cap_margin 20
legalize_and_reroute $reports/route_congestion_design.rpt

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin -verbose
legalize_and_reroute $reports/route_congestion_timing.rpt

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
legalize_and_reroute $reports/route_congestion_final.rpt
report_corners $reports/route_repaired.rpt

# Detailed routing starts only from a sound global route. A slow-corner miss this deep after repair
# has its cause in the placement or the tree.
set route_setup_floor -60               ;# ps
set worst_setup [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
if {$worst_setup < $route_setup_floor} {
  write_db $build/route_failed.odb
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/route_failed.rpt
  report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 >> $reports/route_failed.rpt
  error [format "setup WNS %.1f ps after repair at global route, below %s ps" $worst_setup $route_setup_floor]
}

# ANTENNAS
# ASAP7 states no antenna rules, so the check below is expected to find nothing. Diodes are put
# in only if it does.
if {[check_antennas -report_file $reports/route_antennas_global.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# DETAILED ROUTE
# The router takes its layers from set_routing_layers above, so it stays on M6 and below too.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -drc_report_iter_step 10 -verbose 1

if {[check_antennas -report_file $reports/route_antennas.rpt] > 0} {
  error "antenna violations after detailed route, see $reports/route_antennas.rpt"
}

set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "[llength $unrouted] nets have no wire, the first [lrange $unrouted 0 4]"
}

write_db $build/route.odb

# REPORTS
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" $line]} {
      incr markers
    }
  }
  close $file
}
set file [open $reports/route_summary.rpt w]
puts $file "router markers $markers"
close $file
puts "router markers: $markers"

tee -quiet -file $reports/route_area.rpt {report_design_area}
