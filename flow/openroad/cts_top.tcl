set corners {ss ff}
source flow/openroad/load_top.tcl
source flow/openroad/hold_moves.tcl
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

# ROOM BESIDE THE PARTITION PINS
# flow/openroad/hold_moves.tcl
spread_pin_edges
detailed_placement

# SCAN ENABLE TREE
# The functional SDC holds scan_en constant, so neither buffer_ports nor repair_design touches its
# net, and global routing stopped on the bare port's 8,468 pins (GRT-0229). The net gets an input
# buffer and a buffer tree by gain here, before the clock tree.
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

# PARTITION INSERTION DELAY
# Each partition clocks its registers this long after its clock pin, as its routed run measured it.
set partition_summary build/dim/reports/final_summary.rpt
set partition_insertion {}
set file [open $partition_summary]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+) mean register arrival ([0-9.]+) ps} $line -> corner time]} {
    dict set partition_insertion $corner $time
  }
}
close $file
foreach corner $corners {
  if {![dict exists $partition_insertion $corner]} {
    error "no $corner register arrival in $partition_summary"
  }
}
puts "partition insertion delay: $partition_insertion ps"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc new_buffer {master name location} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# SINKS TAKEN OFF THE TREE
# The tree builder clocks the partitions like flops, about 290 ps too late at SS, and hangs the AXI
# clock gate at a leaf, so that its branch runs a gate and three levels behind the core registers. It
# also takes the forwarded clocks' ports for sinks and crashes on them when it balances the gated
# branches. All of these come off the tree here and are hung on it again below.
set partition_clock_pin clk
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_pins [$inst findITerm $partition_clock_pin]
  }
}
set root_net [[lindex $partition_pins 0] getNet]
set root_gate [[driver_of $root_net] getInst]
set gate_input_net [[$root_gate findITerm CLK] getNet]

set axi_source [lindex [get_property [get_clocks clk_axi] sources] 0]
set axi_gate [$block findInst [get_full_name [get_cells -of_objects $axi_source]]]
set axi_gate_clock [$axi_gate findITerm CLK]
set axi_net [[$axi_gate findITerm GCLK] getNet]

set forwarded {}
foreach port {clk_core_out clk_axi_out} {
  set buffer [[driver_of [[$block findBTerm $port] getNet]] getInst]
  set input [$buffer findITerm A]
  lappend forwarded [list $input [$input getNet]]
}

foreach iterm [concat $partition_pins [list $axi_gate_clock]] {
  if {[$iterm getNet] ne $root_net} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on [$root_net getName]"
  }
  $iterm disconnect
}
foreach sink $forwarded {
  [lindex $sink 0] disconnect
}
puts "taken off the tree: [llength $partition_pins] partition pins, [$axi_gate getName], [llength $forwarded] forwarded clocks"

# DETECTOR PIN REGISTERS
# The detector inputs are timed from clk_core_out, which the tree brings to the mean clock arrival of
# all the core registers, and on that path the 5% derate falls on the whole tree, launch and capture,
# with no common path to credit: about
# 57 ps at SS and 33 ps at FF. Balanced with the rest (top_cts_1), their registers needed about 56 ps
# of hold delay at FF, which cost 2.5 times as much at SS and took setup to -76 ps. Their registers
# therefore get a tree of their own below a tap buffer, which is hung on the trunk below so that they
# are clocked ahead of the register nearest the mean by det_clock_lead. The hold that the inputs
# need at FF falls by about the lead less the derate on it; at 30 ps the pin registers' spread left
# the worst at -1 ps (SDFHx1 holds 7.8 ps), so the lead is 45 ps. The hop from the pin registers to the
# spine stages, whose wires are long and whose setup slack is ample, takes it instead. The lead is
# more than the port skew window of 47 ps allows at SS, so signoff/mlse_top.toml lists these
# registers under [[timing.offset]].
set det_clock_lead {ss 80 ff 45}        ;# ps, a corner, from the register nearest the mean
set det_registers {}
set x_sum 0.0
set y_sum 0.0
foreach inst [$block getInsts] {
  if {[string match $det_register_pattern [$inst getName]]
      && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend det_registers $inst
    lassign [location [$inst findITerm CLK]] x y
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
}
if {![llength $det_registers]} {
  error "no register matches $det_register_pattern"
}
set det_tap [new_buffer BUFx12_ASAP7_75t_L det_clock_tap \
  [list [expr {$x_sum / [llength $det_registers]}] [expr {$y_sum / [llength $det_registers]}]]]
set det_net [odb::dbNet_create $block det_clock]
$det_net setSigType CLOCK
foreach inst $det_registers {
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne $root_net} {
    error "[$inst getName]/CLK is not on [$root_net getName]"
  }
  $iterm disconnect
  $iterm connect $det_net
}
[$det_tap findITerm Y] connect $det_net
[$det_tap findITerm A] connect $root_net
detailed_placement
set det_names {}
foreach inst $det_registers {
  dict set det_names [$inst getName] 1
}
puts "detector pin registers on their own tap: [llength $det_registers]"

# CLOCK TREE
# The builder's latency balancing is left off, since it crashes on the gated branches here, and the
# gated branch and the partitions are balanced by hand below.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cluster_diameter 20                 ;# um
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -sink_clustering_max_diameter $cluster_diameter \
  -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE MEASUREMENTS
# With two corners loaded, a generated clock takes its source latency from the other corner (the AXI
# registers read 110 ps early at SS and 130 ps late at FF against single-corner timing). The generated
# clocks are therefore removed while the tree is measured, so that clk_core runs through the AXI gate,
# and the AXI registers are told apart by the nets that clock them. The SDC brings the clocks back.
delete_generated_clock [get_clocks {clk_core_out clk_axi_out}]
delete_generated_clock [get_clocks clk_axi]

proc arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk_core $corner] * 1e12}]
}

# Mean arrivals (ps) of three groups: "axi", the AXI registers; "det", the detector pin registers;
# "core", the other core registers, which include the spine stages that face the partitions; and
# "clock", all registers of clk_core, the detector pin registers too, as the port budgets count them.
proc register_means {} {
  global axi_registers det_names
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core] {
    set name [[sta::sta_to_db_inst [$pin instance]] getName]
    set group [expr {[dict exists $axi_registers $name] ? "axi" : [dict exists $det_names $name] ? "det" : "core"}]
    dict for {corner time} $corners {
      dict lappend times "$group $corner" $time
      if {$group ne "axi"} {
        dict lappend times "clock $corner" $time
      }
    }
  }
  return [dict map {key values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}}]
}

proc core_mean {corner} {
  return [dict get $::means "core $corner"]
}

# Nets of the core tree that a buffer drives, from the root down, without clock gates and without the
# detector pin registers' tree.
proc tree_nets {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
          && [$inst getName] ne "det_clock_tap"} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

proc distance {iterm_a iterm_b} {
  lassign [$iterm_a getAvgXY] found ax ay
  lassign [$iterm_b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}


proc update_timing {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set ::means [register_means]
}

set tree_root ""
foreach iterm [$root_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set tree_root [$iterm getInst]
  }
}
if {[llength [$root_net getITerms]] != 2 || ![string match BUF* [[$tree_root getMaster] getName]]} {
  error "[$root_net getName] does not drive one root buffer"
}
set trunk_net [[$tree_root findITerm Y] getNet]

set axi_registers {}
foreach net [tree_nets $axi_net] {
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      dict set axi_registers [[$iterm getInst] getName] 1
    }
  }
}
puts "AXI registers: [dict size $axi_registers]"
update_timing
foreach corner $corners {
  puts [format "%s: root gate output %.1f ps, top tree root output %.1f ps, core register mean %.1f ps" $corner \
    [arrival [$root_gate findITerm GCLK] $corner] [arrival [$tree_root findITerm Y] $corner] [core_mean $corner]]
}

# PARTITION FEED
# Each partition pin gets a buffer beside it, fed from the output of the tree's root buffer, so that
# the common clock path of the partitions and the top's registers ends there. Buffers at the root
# driving the long wires to the pins themselves put the partitions' registers 25 ps (SS) further
# behind the top's.
set feed_master BUFx12_ASAP7_75t_L
foreach iterm $partition_pins {
  set name "[[$iterm getInst] getName]_clock"
  set buffer [new_buffer $feed_master ${name}_buffer [location $iterm]]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}
detailed_placement
update_timing

# DELAY BALANCING
# A branch that runs ahead gets delay buffers in front of its loads, one at a time, for as long as the
# step that the last buffer made promises a smaller worst offset over both corners. An offset is how
# far the branch runs ahead (ps, one a corner).
set delay_master BUFx4_ASAP7_75t_L

proc worst {values} {
  return [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]]
}

proc delay_ahead {loads name location} {
  global block delay_master
  set net [[lindex $loads 0] getNet]
  set buffer [new_buffer $delay_master $name $location]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
}

proc balance {label loads location offsets_command limit} {
  set offset [{*}$offsets_command]
  set step {}
  set count 0
  puts [format "%s ahead by %s ps" $label [lmap value $offset {format %+.1f $value}]]
  while {$count < $limit} {
    if {[llength $step]} {
      set predicted [lmap value $offset change $step {expr {$value - $change}}]
      if {[worst $predicted] >= [worst $offset]} {
        break
      }
    } elseif {[tcl::mathfunc::min {*}$offset] <= 0} {
      break
    }
    delay_ahead $loads ${label}_delay_$count $location
    incr count
    detailed_placement
    update_timing
    set previous $offset
    set offset [{*}$offsets_command]
    set step [lmap value $previous now $offset {expr {$value - $now}}]
    puts [format "%s ahead by %s ps with %d delay buffers" $label [lmap value $offset {format %+.1f $value}] $count]
  }
  return $count
}

# TRUNK DELAY
# The partitions clock their registers about 290 ps (SS) after their pins, and the top's tree below
# its root buffer is shorter, so the top's tree is delayed until the two meet.
proc partition_offset {corner} {
  global partition_pins partition_insertion
  set sum 0.0
  foreach iterm $partition_pins {
    set sum [expr {$sum + [arrival $iterm $corner]}]
  }
  set pin_mean [expr {$sum / [llength $partition_pins]}]
  return [expr {$pin_mean + [dict get $partition_insertion $corner] - [core_mean $corner]}]
}

proc top_ahead {} {
  global corners
  return [lmap corner $corners {partition_offset $corner}]
}

set trunk_loads {}
foreach iterm [$trunk_net getITerms] {
  if {![$iterm isOutputSignal] && ![string match *_clock_buffer [[$iterm getInst] getName]]} {
    lappend trunk_loads $iterm
  }
}
set trunk_delays [balance trunk $trunk_loads [location [$tree_root findITerm Y]] top_ahead 8]

# DETECTOR TAP
# The tap leaves the leaf where the builder hung it and takes the root gate's output, ahead of the
# tree's root buffer, with delay buffers of its own beside it until its registers lead the register
# nearest the mean by det_clock_lead.
set det_input [$det_tap findITerm A]
$det_input disconnect
$det_input connect $root_net

# The wire from the root gate down to the tap is about 230 um long. Bare, its delay changed little
# between corners, and the tap's lead at FF came out a quarter of that at SS. Repeaters every
# det_feed_span keep the branch's delay in cells, as the rest of the tree's is.
set det_feed_span 70.0                  ;# um
lassign [location [$root_gate findITerm GCLK]] source_x source_y
lassign [location $det_input] sink_x sink_y
set det_repeaters [expr {int((abs($sink_x - $source_x) + abs($sink_y - $source_y)) / $det_feed_span)}]
set sink $det_input
for {set index $det_repeaters} {$index >= 1} {incr index -1} {
  set fraction [expr {double($index) / ($det_repeaters + 1)}]
  set repeater [new_buffer BUFx12_ASAP7_75t_L det_clock_feed_$index \
    [list [expr {$source_x + $fraction * ($sink_x - $source_x)}] [expr {$source_y + $fraction * ($sink_y - $source_y)}]]]
  set feed_net [odb::dbNet_create $block det_clock_feed_$index]
  $feed_net setSigType CLOCK
  $sink disconnect
  $sink connect $feed_net
  [$repeater findITerm A] connect $root_net
  [$repeater findITerm Y] connect $feed_net
  set sink [$repeater findITerm A]
}
puts "detector tap fed through $det_repeaters repeaters"
detailed_placement
update_timing

# The port budgets count from one register, the one nearest the mean (at_mean_arrival in the signoff
# SDC helper), which sign-off picks in a session of one corner. With the pin registers ahead of the rest,
# no register stands at the mean, and the one picked lay 9 ps after it at FF, so the lead is set against
# that register at each corner.
proc reference_arrivals {} {
  global axi_registers corners
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set found {}
  foreach corner $corners {
    set mean [dict get $::means "clock $corner"]
    set best ""
    dict for {pin times} $pins {
      if {[dict exists $axi_registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
        continue
      }
      set time [expr {[dict get $times $corner] * 1e12}]
      if {$best eq "" || abs($time - $mean) < abs($best - $mean)} {
        set best $time
      }
    }
    dict set found $corner $best
  }
  return $found
}

proc det_ahead {} {
  global corners det_clock_lead
  set reference [reference_arrivals]
  return [lmap corner $corners {
    expr {[dict get $reference $corner] - [dict get $det_clock_lead $corner] - [dict get $::means "det $corner"]}
  }]
}

set det_delays [balance det [list $det_input] [location $det_input] det_ahead 12]

# AXI CLOCK GATE
# The gate gets a buffer beside it, fed from the tree's root buffer like the partitions, and delay
# buffers ahead of that buffer bring the AXI registers' mean to the core registers' mean.
set axi_buffer [new_buffer $delay_master axi_gate_clock_buffer [location $axi_gate_clock]]
set axi_feed [odb::dbNet_create $block axi_gate_clock]
$axi_feed setSigType CLOCK
[$axi_buffer findITerm Y] connect $axi_feed
$axi_gate_clock connect $axi_feed
[$axi_buffer findITerm A] connect $trunk_net
detailed_placement
update_timing

proc axi_offsets {} {
  global corners
  return [lmap corner $corners {expr {[dict get $::means "axi $corner"] - [core_mean $corner]}}]
}

proc axi_ahead {} {
  return [lmap value [axi_offsets] {expr {-$value}}]
}

set axi_delays [balance axi [list [$axi_buffer findITerm A]] [location $axi_gate_clock] axi_ahead 8]

# FORWARDED CLOCKS
# Each output buffer is hung on the leaf of its own clock nearest to it, so that the port follows the
# registers' clock. The detector's clock, clk_core_out, takes a leaf of the detector pin registers'
# tree, which runs ahead of the mean, and delay buffers ahead of its output buffer bring the port to
# the mean arrival of the core registers, from which the detector's budgets count.
set det_tree [[$det_tap findITerm Y] getNet]
foreach sink $forwarded {
  lassign $sink iterm old_net
  set port [[[[$iterm getInst] findITerm Y] getNet] getBTerms]
  set port_name [[lindex $port 0] getName]
  set candidates [expr {$port_name eq "clk_core_out" ? [tree_nets $det_tree] : [tree_nets $old_net]}]
  set best ""
  foreach net $candidates {
    set driver [driver_of $net]
    set leaf 0
    foreach load [$net getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf && ($best eq "" || [distance $driver $iterm] < $best_distance)} {
      set best $net
      set best_distance [distance $driver $iterm]
    }
  }
  $iterm connect $best
  puts "[[$iterm getInst] getName] hung on [$best getName]"
  if {$port_name eq "clk_core_out"} {
    set forward_input $iterm
    set forward_output [[$iterm getInst] findITerm Y]
  }
}
detailed_placement
update_timing

proc forward_ahead {} {
  global corners forward_output
  return [lmap corner $corners {expr {[dict get $::means "clock $corner"] - [arrival $forward_output $corner]}}]
}

set forward_delays [balance clk_core_out [list $forward_input] [location $forward_input] forward_ahead 6]
detailed_placement
update_timing
set partition_result [top_ahead]
set axi_result [axi_offsets]
puts "partition registers from the top's: $partition_result ps, AXI registers from the core's: $axi_result ps"

# CONSTRAINTS AFTER THE TREE
# The scan budgets count from the mean register arrival, which exists only now, so the SDC is read again
# with the tree marked as built. Two corners are loaded, so the detector and AXI budgets count from the
# mean too.
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
budgets_from_mean
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Setup is repaired at the slow corner and hold at both, with the fast corner loaded beside the slow
# one, and with the partition's margins. The AXI clock's mixed latency puts the AXI registers about
# 200 ps late at FF here and 110 ps early at SS, so hold on paths to and from them is left to a
# session of one corner each (hold_top.tcl) and set false in this session only. With those paths in,
# hold repair stalled on misses that setup at SS would not let it fix.
set_false_path -hold -from [get_clocks clk_axi]
set_false_path -hold -to [get_clocks clk_axi]

# With two corners loaded, at_mean_arrival picks one reference register for both, which is not the one
# that each single-corner session picks, so hold at the detector inputs is left to hold_top.tcl too.
set_false_path -hold -from [get_ports det_*]

set setup_margin 25                     ;# ps
set hold_margin 0                       ;# ps
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
# The platform's *xp* pattern bars the HB delay cells, which give hold repair more delay per area.
# All four are freed, and repair takes the one of least area per delay, the HB4xp67 (about 34 ps at FF
# against 18 ps for the HB2xp67). With the smaller two alone, this repair put 828 delay cells, mostly
# in chains of three or four HB2xp67, into the strip's two corners under the south partitions, whose
# wiring overflowed global routing there (runs/top_eco_9.rst); on a trial placement the four cells
# took 2,470 against 3,857 for the same 1,710 endpoints (runs/top_route_13.rst). The detector inputs,
# whose narrow window once kept the larger two out of this list, are repaired in hold_top.tcl.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]

# EARLY REGISTERS
# The clock_run synchronizer is clocked ahead of the root gate, about 250 ps (FF) before the tree's
# registers, and its scan hops need that much delay. Repair stalled on them for thousands of passes
# and left the detector inputs short, so they get delay cells at the pin here and are left out of the
# repair below. Their fast-corner slack is read alone, since the slow corner's reads far off here.
set patch_cell HB4xp67_ASAP7_75t_R
set patch_limit 12                      ;# cells a pin
set patch_margin 10                     ;# ps
set patched 0
unset_dont_use [get_lib_cells $patch_cell]

proc fast_hold_slack {name} {
  set path_end [lindex [find_timing_paths -path_delay min -scenes ff -to [get_pins $name]] 0]
  return [get_property $path_end slack]
}

proc patch_hold {name} {
  global patch_cell patch_limit patch_margin patched dbu
  set pin [get_pins $name]
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  for {set count 0} {$count < $patch_limit && [fast_hold_slack $name] < $patch_margin} {incr count} {
    insert_buffer -buffer_cell $patch_cell -load_pins [list $pin] -location $location \
      -buffer_name hold_patch_$patched -net_name hold_patch_net_$patched
    incr patched
    estimate_parasitics -placement
  }
  puts [format "%s: %d delay cells, hold slack %.1f ps at FF" $name $count [fast_hold_slack $name]]
}

set early_registers {}
foreach net [tree_nets $gate_input_net] {
  foreach iterm [$net getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend early_registers [[$iterm getInst] getName]
    }
  }
}
puts "registers ahead of the root gate: $early_registers"
set short {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -from [get_cells $early_registers] \
                    -slack_max $patch_margin -group_path_count 100 -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path_end endpoint]]
}
foreach name $short {
  if {[llength [get_pins -quiet $name]]} {
    patch_hold $name
  }
}
set_false_path -hold -from [get_cells $early_registers]

# Hold repair costs the detector inputs setup at SS. With a margin of 10 ps it left hold at FF at
# -9.6 ps and took setup at SS from -22 to -88 ps, so the margin here is none, and the routing stage
# repairs again from the global routes.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose

# HOLD PATCHES
# Endpoints still short of hold at FF with ample setup slack at SS get delay cells at the pin.
set patch_setup_floor 200               ;# ps, least setup slack at SS for a patch
estimate_parasitics -placement
set short {}
foreach path_end [find_timing_paths -path_delay min -scenes ff -slack_max 0 -group_path_count 1000 \
                    -endpoint_path_count 1] {
  lappend short [get_full_name [get_property $path_end endpoint]]
}
foreach name $short {
  if {[llength [get_pins -quiet $name]] && [get_property [get_pins $name] slack_max] >= $patch_setup_floor} {
    patch_hold $name
  }
}
puts "hold patches: $patched delay cells"
lift_hold_buffers
spread_pin_edges
detailed_placement

# A lifted chain leaves its driver, often a scan flop's inverted output, alone on the wire up to the
# chain (top_route_5: 36 fF, 578 ps of slew and -272 ps of setup at SS once routed), so the moved
# nets get repeaters here.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20

# DETECTOR TAP AFTER REPAIR
# The balance sets the pin registers' lead on placement estimates. Routed and extracted, they led the
# budgets' reference register by about 15 ps at FF, not the 45 ps set, and the detector inputs missed
# hold at FF by up to 13.6 ps at 1,060 pin registers, with at least 27 ps of setup at SS (sign-off,
# top_route_6b). One delay buffer of the tap's chain is worth about 15 ps at FF and 23 ps at SS there;
# timed on sign-off's parasitics without the last one (top_eco_1), the inputs kept 4.5 ps of setup at
# SS, and 15 hold misses at FF were left, on hops into the spine with over 680 ps of setup at SS.
# Taken out before this session's hold repair, the buffer cost 2,394 hold buffers here (1,471 before)
# on the hops from the pin registers into the spine, which the estimates read about 30 ps shorter of
# hold than the routed top does, and global routing then overflowed 58 g-cells at the south
# partitions' corners (top_cts_3, a trial on the placement of top_route_6). Left in until the routing
# stage, it cost 1,824 delay cells on the detector inputs in the fast-corner session (109 with it out),
# in the strip's bottom rows, where the detailed route of top_route_7 had failed on as many. So it comes
# out here, after this session's repair and before the one-corner sessions, and the routing stage
# repairs the hops again on global-route parasitics. clk_core_out hangs on a leaf of the same tree and
# would move 15 to 23 ps ahead of the mean, so its output buffer gets one delay buffer more in front, of
# the same cell as the tap's.
set det_delays_trimmed 1
set det_chain {}
set forward_delay_master ""
foreach inst [$block getInsts] {
  if {[regexp {^det_delay_(\d+)$} [$inst getName] -> index]} {
    lappend det_chain [list $index $inst]
  }
}
set det_chain [lsort -integer -index 0 $det_chain]
if {[llength $det_chain] <= $det_delays_trimmed} {
  error "the detector tap has [llength $det_chain] delay buffers, $det_delays_trimmed to take out"
}
for {set k 0} {$k < $det_delays_trimmed} {incr k} {
  set last [lindex $det_chain end 1]
  set det_chain [lrange $det_chain 0 end-1]
  set forward_delay_master [$last getMaster]
  set input_net [[$last findITerm A] getNet]
  set output_net [[$last findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $last} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $last
  foreach iterm $loads {
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}
set forward_port [$block findBTerm clk_core_out]
if {$forward_port eq "NULL" || [$forward_port getNet] eq "NULL"} {
  error "no net on the port clk_core_out"
}
set forward_driver [[$forward_port getNet] getFirstOutput]
if {$forward_driver eq "NULL"} {
  error "no driver on clk_core_out"
}
set forward_input [[$forward_driver getInst] findITerm A]
for {set k 0} {$k < $det_delays_trimmed} {incr k} {
  set forward_net [$forward_input getNet]
  set buffer [odb::dbInst_create $block $forward_delay_master clk_core_out_delay_trim_$k]
  lassign [$forward_input getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_core_out_delay_trim_${k}_net]
  $net setSigType CLOCK
  $forward_input disconnect
  $forward_input connect $net
  [$buffer findITerm A] connect $forward_net
  [$buffer findITerm Y] connect $net
}
incr det_delays -$det_delays_trimmed
incr forward_delays $det_delays_trimmed
# The means are taken again for the reports. With the generated clocks back since the SDC was read, the
# AXI registers no longer count under clk_core, so their mean stays the one taken before.
estimate_parasitics -placement
sta::worst_slack_cmd max
set ::means [dict merge $::means [register_means]]
puts "detector tap delay buffers taken out: $det_delays_trimmed, left: [llength $det_chain]; clk_core_out delay buffers added: $det_delays_trimmed"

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
  puts $file [format "%s mean register arrival clk_core %.1f ps, spine and other core registers %.1f ps, detector pin registers %.1f ps, AXI registers %.1f ps" $corner \
    [dict get $means "clock $corner"] [core_mean $corner] [dict get $means "det $corner"] [dict get $means "axi $corner"]]
  puts $file [format "%s partition registers from the top's %+.1f ps, AXI registers from the core's %+.1f ps" \
    $corner [partition_offset $corner] [lindex [axi_offsets] [lsearch $corners $corner]]]
}
puts $file "delay buffers: trunk $trunk_delays, detector tap $det_delays, AXI gate $axi_delays, clk_core_out $forward_delays"

# Clock arrival ranges of the top's registers by clock. The AXI clock is left out, since its latency
# mixes the corners here.
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  if {$clock eq "clk_axi"} {
    continue
  }
  dict for {pin times} $pins {
    dict for {corner time} $times {
      dict lappend arrivals "$corner $clock" [expr {$time * 1e12}]
    }
  }
}
dict for {key times} $arrivals {
  puts $file [format "%s clock arrival %.1f to %.1f ps" $key \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach corner $corners {
  set times [lmap inst $det_registers {arrival [$inst findITerm CLK] $corner}]
  puts $file [format "%s detector pin registers' clock arrival %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach iterm $partition_pins {
  puts $file [format "%s/%s arrival ss %.1f ps, ff %.1f ps" [[$iterm getInst] getName] $partition_clock_pin \
    [arrival $iterm ss] [arrival $iterm ff]]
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
report_checks -path_delay min -scenes ff -fields {slew capacitance fanout} -digits 1 \
  >> $reports/cts_worst.rpt
tee -quiet -file $reports/cts_area.rpt {report_design_area}
tee -quiet -file $reports/cts_cells.rpt {report_cell_usage}
