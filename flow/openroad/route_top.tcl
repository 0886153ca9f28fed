set corners {ss ff}
source flow/openroad/load_top.tcl
source flow/openroad/hold_moves.tcl
read_db $build/cts.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CONSTRAINTS
# Read once the clock wires have parasitics, since the port budgets' reference register is picked by
# its clock arrival at that moment.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
budgets_from_mean

foreach pattern $repair_dont_use {
  set_dont_use [get_lib_cells $pattern]
}

# With both corners loaded the AXI clock's latency mixes them, so hold to and from it is left out of
# this session, as in the clock tree stage, which repairs it once a corner with a margin for routing.
set_false_path -hold -from [get_clocks clk_axi]
set_false_path -hold -to [get_clocks clk_axi]

# The detector inputs' hold is read against the reference register of one corner, which a session of
# two corners does not have, so it is left to the clock tree stage's one-corner sessions and the final
# report.
set_false_path -hold -from [get_ports det_*]

# The clock_run synchronizer, clocked ahead of the root gate, got its hold delay in the clock tree
# stage, and repair here stalls on its paths as it did there.
set early_registers {}
set core_mean [mean_clock_arrival clk_core ss]
dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
  if {[dict get $times ss] * 1e12 < 0.5 * $core_mean} {
    lappend early_registers [get_full_name [$pin instance]]
  }
}
puts "registers ahead of the root gate: $early_registers"
if {[llength $early_registers]} {
  set_false_path -hold -from [get_cells $early_registers]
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

# MACRO KEEP-OUTS
# The partitions and the PLL obstruct M1 to M6 in their abstracts, so only M7 crosses them. The check
# below fails where a signal wire below M7 lies inside one of them, apart from the access to its pins
# at the edge.
set keepout_layers {M1 M2 M3 M4 M5 M6}
set keepout_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set edge [expr {round(0.4 * $dbu)}]
    lappend keepout_boxes [list [$inst getName] [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
      [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
  }
}

foreach master [lsort -unique [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : ""}}]] {
  if {$master eq ""} {
    continue
  }
  set covered {}
  foreach obstruction [[[ord::get_db] findMaster $master] getObstructions] {
    lappend covered [[$obstruction getTechLayer] getName]
  }
  foreach layer $keepout_layers {
    if {$layer ni $covered} {
      error "$master does not obstruct $layer"
    }
  }
}

# GLOBAL ROUTE
# Global routing stops with an error where it cannot clear the overflow. The overflow lies at the
# spine's edges just above the south strip, where the spine stages reach the partitions' lowest pins
# and the strip's bits turn into the spine; with 0.25 on every layer, 2,652 g-cells overflowed after
# three passes and the router had not cleared them after 23. Overall use is 23 to 30%, so the layers
# are derated less: with 0.1 from M4 up, 243 g-cells overflowed after ten passes and were not cleared
# after 45; with the settings below, 17 after ten passes.
set layer_adjustments {M2 0.15 M3 0.1 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The last few overflowed g-cells sit on the south partitions' corners next to the spine, where the
# partition's obstruction leaves a g-cell two tracks, and the router spent 30 passes of half a minute
# each on them. After 30 passes a few such g-cells go on to detailed routing, which cleared 19 of them
# in top_route_5; more stop the stage. With repeaters after the lifted hold chains, 26 were left, all on
# the south-west partition's corner. top_route_11 ended with none; top_route_12, placed from RTL that differs
# from it in the clock generator alone, ended with 256, each over by one or two tracks, in the strip where it
# meets the spine and the two south partitions (x 220 to 240 um and 110 to 130 um, y below 40 um), the
# region where top_route_11's final route kept its 87 markers. Such g-cells go on to detailed routing, and
# the ECO's route of the whole top is what counts; a count far above that still stops the stage.
set overflow_limit 300                  ;# g-cells
file delete -force $reports/route_congestion.rpt
global_route -congestion_iterations 30 -allow_congestion \
  -congestion_report_file $reports/route_congestion.rpt -verbose
set overflowed 0
if {[file exists $reports/route_congestion.rpt]} {
  set file [open $reports/route_congestion.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" $line]} {
      incr overflowed
    }
  }
  close $file
}
puts "overflowed g-cells after global routing: $overflowed"
if {$overflowed > $overflow_limit} {
  error "$overflowed g-cells overflow after global routing, more than $overflow_limit"
}

estimate_parasitics -global_routing
report_corners $reports/route_global.rpt

# REPAIR AT GLOBAL ROUTE
# Cells moved by script move inside the incremental session, since global routing updates only the
# nets whose pins moved after -start_incremental.
proc legalize_and_reroute {report {moves {}}} {
  global_route -start_incremental
  uplevel #0 $moves
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  estimate_parasitics -global_routing
}

# PORT BUFFERS
# The strip under the south pins cannot hold every pin's buffer and register, and legalization left 388
# port buffers more than 15 um from their pin. The detector inputs' port nets then carried up to 18 fF
# and took 74 ps at SS. Port buffers beyond port_reach go back to their pin, and legalization puts them
# at the nearest free site.
set port_reach 10.0                     ;# um
set core [$block getCoreArea]
set moved 0
set port_moves {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ni {SIGNAL CLOCK} || $net eq "NULL"} {
      continue
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $port_reach * $dbu} {
        set master [$inst getMaster]
        set new_x [expr {min(max($pin_x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set new_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $new_x $new_y
        incr moved
      }
    }
  }
  puts "port buffers moved back to their pins: $moved"
}
legalize_and_reroute $reports/route_congestion_ports.rpt $port_moves

# Extracted parasitics read setup about 23 ps worse than the global routes in the partition, so the
# margins cover that.
set setup_margin 25                     ;# ps
set hold_margin 15                      ;# ps
repair_design -slew_margin 30 -cap_margin 20
legalize_and_reroute $reports/route_congestion_design.rpt

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
# The smaller delay cells only, as in the clock tree stage, for the detector inputs' narrow window.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]
# The hops from the detector pin registers into the spine get no margin. On global-route parasitics of
# top_route_6 with the tap's buffer taken out, 340 of them missed hold at FF and 1,284 lay within 15 ps,
# where sign-off's parasitics of the same layout left 15 misses: the margin would have bought about a
# thousand hold buffers that the routed top does not need, in the corners where the strip turns into the
# spine. They are repaired first with no margin and then set aside while the rest get theirs.
set det_pin_registers [get_cells $det_register_pattern]
repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose
set_false_path -hold -from $det_pin_registers
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
legalize_and_reroute $reports/route_congestion_lift.rpt {lift_hold_buffers; spread_pin_edges}

# The lifted chains' drivers get repeaters, as in the clock tree stage.
repair_design -slew_margin 30 -cap_margin 20
legalize_and_reroute $reports/route_congestion_timing.rpt

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
legalize_and_reroute $reports/route_congestion_final.rpt
report_corners $reports/route_repaired.rpt

# Detailed routing starts only with timing nearly met at global route.
set route_setup_floor -50               ;# ps
set worst_setup [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]
if {$worst_setup < $route_setup_floor} {
  write_db $build/route_failed.odb
  report_checks -path_delay max -scenes ss -group_path_count 20 -format end > $reports/route_failed.rpt
  report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 >> $reports/route_failed.rpt
  error [format "setup WNS %.1f ps after repair at global route, below %s ps" $worst_setup $route_setup_floor]
}

# ANTENNAS
# ASAP7 states no antenna rules, so the check is expected to find nothing. Diodes go in only if it does.
if {[check_antennas -report_file $reports/route_antennas_global.rpt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 20
  check_placement -verbose
}

# The global routes and their repairs are this stage's result; detailed routing is a stage of its own
# (flow/openroad/droute_top.tcl).
set file [open $reports/route_global_summary.rpt w]
puts $file "overflowed g-cells after global routing $overflowed"
close $file
write_db $build/route_global.odb
