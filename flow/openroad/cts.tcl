set corners {ss ff}
source flow/openroad/load.tcl
read_db $build/place.odb
read_sdc constraints/$design.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach pattern $repair_dont_use {
  set_dont_use [get_lib_cells $pattern]
}

# SCAN ENABLE TREE
# The functional SDC holds scan_en constant, so neither buffer_ports nor repair_design touches its
# net, and a placement read with that SDC leaves every scan flop and clock gate on the bare port.
# Such a net gets an input buffer and a buffer tree by gain here, before the clock tree.
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set scan_loads [llength [$scan_net getITerms]]
if {$scan_loads > $tree_fanout} {
  estimate_parasitics -placement
  set port_box [[$block findBTerm $scan_enable_port] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_$tag -net [get_nets [$scan_net getName]] \
    -location [list $port_x $port_y] -buffer_name scan_enable_buffer -net_name scan_enable_tree
  set scan_buffer [[lindex [$scan_net getITerms] 0] getInst]
  rsz::fully_rebuffer [get_pins [$scan_buffer getName]/Y]
  detailed_placement
  puts "scan enable tree built on $scan_loads pins"
}

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own, balanced only coarsely against the
# flops. Their clock pins are taken off the clock net here and hung on the register tree below.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins]"

# CLOCK TREE
# LVT buffers keep the insertion delay, and with it the derated part of the skew, short. Leaf
# clusters are held to 20 um across. A gated bank's flops stand both in its channel and beside the
# output pins, and with the default diameter one leaf net spanned both and crossed a macro, which
# put 95 ps of slew on its clock pins at TT.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_diameter 20                 ;# um
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_max_diameter $cluster_diameter \
  -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers

# Each macro clock pin gets a buffer of its own, since a pin loads the tree with 25 fF. The buffers
# are fed from the register tree a few levels above the nearest ungated leaf buffer, so that the
# macro is clocked somewhat ahead of the flops. Its paths have most of the period to spare in setup,
# while its 50 ps hold would otherwise need about five buffers on every input.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [driver_of $net]] eq ""} {
    continue
  }
  set flop_loads 0
  foreach iterm [$net getITerms] {
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr flop_loads
    }
  }
  if {$flop_loads > 0 && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
    lappend leaf_buffers [list $driver {*}[lrange [[$driver findITerm Y] getAvgXY] 1 2]]
  }
}
if {[llength $leaf_buffers] == 0} {
  error "no ungated leaf buffer on the clock tree"
}

set macro_clock_lift 2                     ;# buffer levels above the nearest leaf buffer

# A macro's two clock buffers stand apart and away from the row ends at its pins. Side by side at a
# row end they dropped VSS by 0.58% there, over the partition's share of 0.5%.
set macro_buffer_step_x 4.0             ;# um, into the channel
set macro_buffer_step_y 1.08            ;# um, up for the read clock and down for the write clock
set macro_clock_master [$db findMaster BUFx12_ASAP7_75t_L]
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaf_buffers {
    lassign $leaf buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $macro_clock_lift && [llength [$feed getBTerms]] == 0} {incr level} {
    set feed [[[driver_of $feed] findITerm A] getNet]
  }
  regsub -all {[^A-Za-z0-9]+} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ name
  set buffer [odb::dbInst_create $block $macro_clock_master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  set inward [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set rise [expr {[string match *rclk* [[$iterm getMTerm] getName]] ? 1 : -1}]
  $buffer setLocation [expr {$x + $inward * round($macro_buffer_step_x * $dbu)}] \
    [expr {$y + $rise * round($macro_buffer_step_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s clocked from %s, nearest leaf buffer %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$feed getName] [$best getName]]
}

# DISTANT CLOCK DRIVERS
# The tree builder can leave a buffer more than 20 um from the flops that it drives, next to a dummy
# load of its own, and the long leaf wire then reached 106 ps of slew at TT against the 60 ps limit.
# Such a leaf buffer is moved, with its dummy load, to the middle of its other loads, where the wire
# before it carries one input pin.
set driver_reach 20.0                   ;# um, from the driver to the middle of its loads
set moved_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [driver_of $net]] eq ""
      || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  set flop_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver || [$iterm getIoType] ne "INPUT"
        || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
      incr flop_loads
    }
  }
  if {$flop_loads == 0} {
    continue
  }
  set middle_x [expr {$sum_x / $loads}]
  set middle_y [expr {$sum_y / $loads}]
  lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
  if {abs($middle_x - $driver_x) + abs($middle_y - $driver_y) > $driver_reach * $dbu} {
    set half_width [expr {[[$driver getMaster] getWidth] / 2}]
    set half_height [expr {[[$driver getMaster] getHeight] / 2}]
    $driver setLocation [expr {round($middle_x) - $half_width}] [expr {round($middle_y) - $half_height}]
    $driver setPlacementStatus PLACED
    foreach iterm [$net getITerms] {
      if {[string match clkload* [[$iterm getInst] getName]]} {
        [$iterm getInst] setLocation [expr {round($middle_x)}] [expr {round($middle_y)}]
      }
    }
    incr moved_drivers
  }
}
puts "clock drivers moved to their loads: $moved_drivers"

detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean register arrival, which exists only now, so the SDC is read
# again with the tree marked as built.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at both, with the fast corner loaded beside the slow
# one. The partition has one clock and no generated clock, so the corners share no latency.
set setup_margin 25                     ;# ps, extraction read 23 ps worse than global route
set hold_margin 10                      ;# ps, flat timing reads hold a few ps worse
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
# The platform's *xp* pattern bars the HB delay cells. They are freed for hold repair because an
# HB4xp67 gives 2.6 times the delay of a BUFx2 (34 ps at FF) in 1.4 times its area. With BUFx2
# alone, 2,400 hold buffers filled the strip behind the input pins and global routing overflowed.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin -verbose

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/cts.odb

# REPORTS
estimate_parasitics -placement
set reports $build/reports
set file [open $reports/cts_summary.rpt w]
foreach corner $corners {
  set scene [sta::find_scene $corner]
  puts $file [format "%s setup WNS %8.2f ps  TNS %10.2f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
  puts $file [format "%s hold  WNS %8.2f ps  TNS %10.2f ps" $corner \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  puts $file [format "%s mean register arrival %.1f ps" $corner [mean_clock_arrival clk_core $corner]]
}

# Clock arrival ranges of flops and macros
set arrivals {}
dict for {pin times} [dict get [::clock_arrival::latencies] clk_core] {
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "flops"}]
  dict for {corner time} $times {
    dict lappend arrivals "$corner $kind" [expr {$time * 1e12}]
  }
}
dict for {key times} $arrivals {
  puts $file [format "%s clock arrival %.1f to %.1f ps" $key \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
set hold_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] hold*]]
puts $file "hold buffers $hold_buffers"
close $file

foreach corner $corners {
  report_clock_skew -setup -scenes $corner > $reports/cts_skew_$corner.rpt
  report_clock_skew -hold -scenes $corner >> $reports/cts_skew_$corner.rpt
  report_clock_latency -scenes $corner > $reports/cts_latency_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 10 -format end \
    > $reports/cts_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -format end \
    > $reports/cts_hold_$corner.rpt
}
report_checks -path_delay max -scenes ss -fields {slew capacitance fanout} -digits 1 \
  > $reports/cts_worst.rpt
tee -quiet -file $reports/cts_area.rpt {report_design_area}
tee -quiet -file $reports/cts_cells.rpt {report_cell_usage}
