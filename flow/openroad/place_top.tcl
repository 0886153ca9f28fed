source flow/openroad/load_top.tcl
read_db $build/pdn.odb
read_sdc constraints/$design.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# The platform's clock estimate is 51 ohm/um, while the tree will run on M5 at 19.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

foreach pattern $repair_dont_use {
  set_dont_use [get_lib_cells $pattern]
}

# REGIONS
# Left to the placer, the pin registers and spine stages spread along their buses, a third of the
# detector pin registers above the strip and a quarter of the detector spine stages inside it
# (top_cts_1). The pin registers' tree then spanned 120 um and 70 ps of skew, and the hops between the
# stages lost the wire delay that hold counts on. Each south pin block is held to the south strip, and
# each partition's spine stages to the half of the spine beside that partition.
set core [$block getCoreArea]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    dict set partition_boxes [$inst getName] [$inst getBBox]
  }
}
set strip_top [tcl::mathfunc::min {*}[lmap box [dict values $partition_boxes] {$box yMin}]]
set strip_top [expr {$strip_top - round($partition_halo_y * $dbu)}]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edges {}
set east_edges {}
dict for {name box} $partition_boxes {
  if {[$box xMax] <= $core_middle} {
    lappend west_edges [$box xMax]
  } else {
    lappend east_edges [$box xMin]
  }
}
set spine_lx [tcl::mathfunc::max {*}$west_edges]
set spine_ux [tcl::mathfunc::min {*}$east_edges]
set spine_middle [expr {($spine_lx + $spine_ux) / 2}]

proc fence {name box_list patterns} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $box_list {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "region $name: $count cells"
}

fence south_pins [list [list [$core xMin] [$core yMin] [$core xMax] $strip_top]] {u_south_*}
dict for {name box} $partition_boxes {
  set dimension [string range $name [string length u_dim_] end]
  if {[$box xMax] <= $core_middle} {
    set spine_box [list $spine_lx [$box yMin] $spine_middle [$box yMax]]
  } else {
    set spine_box [list $spine_middle [$box yMin] $spine_ux [$box yMax]]
  }
  fence spine_$dimension [list $spine_box] [list "u_spine_*_$dimension.*"]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# The regions have done their work once the cells are placed. Kept, they stopped detailed placement
# for over 15 minutes after repair, so they are removed here and legalization keeps the cells near.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# SCAN CHAINS
# The top's scan flops are cut into equal chains by height, from south to north, and each chain runs
# as a serpentine through stripes of its own band. The detector pin registers of a chain follow its
# other flops, in a serpentine of their own: they are clocked ahead of every other register, so a hop
# from one of them to another flop needs hold delay, and in plain band order the chains in the south
# strip made such a hop at about every third flop. The tree stage's hold repair then put about 250 delay
# cells on them, in the strip's corners under the south partitions, where global routing overflowed
# (runs/top_eco_9.rst); so ordered, each chain has one such hop, to the first partition. Chain k starts at scan_in[k], passes the top's
# segment and then chain k of each partition in turn, and its end drives scan_out[k] through a new
# buffer in place of the constant that the RTL holds there. The partitions' scan inputs lose their
# constants the same way.
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A constant that only fed the pin is removed with its buffers.
proc remove_constant {block net} {
  while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set master [[$driver getMaster] getName]
    set upstream NULL
    if {[string match BUF* $master]} {
      set upstream [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      error "[$net getName] is driven by [$driver getName], not by a constant"
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lassign [center $inst] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set flop_count [llength $flops]
set stripe [expr {round($scan_stripe_height * $dbu)}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$tag]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set members [lrange $flops $first $last]
  set base [lindex $members 0 2]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {($y - $base) / $stripe}]
    set early [string match $det_register_pattern [$inst getName]]
    lappend keyed [list $inst [expr {$band % 2 == 0 ? -$x : $x}] $band $early]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 3 $keyed]

  set net [port_net $block "$scan_in_port\[$chain\]"]
  foreach member $keyed {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set net [output_net $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  foreach name $scan_partition_order {
    set partition [$block findInst $name]
    set input [$partition findITerm "$scan_in_port\[$chain\]"]
    set constant [$input getNet]
    $input disconnect
    remove_constant $block $constant
    $input connect $net
    set net [output_net $block [$partition findITerm "$scan_out_port\[$chain\]"] "${name}_scan_out_$chain"]
  }

  set out_net [port_net $block "$scan_out_port\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set upstream NULL
      if {[string match BUF* [[$driver getMaster] getName]]} {
        set upstream [[$driver findITerm A] getNet]
      } elseif {![string match TIE* [[$driver getMaster] getName]]} {
        error "[$out_net getName] is driven by [$driver getName], not by a constant"
      }
      odb::dbInst_destroy $driver
      remove_constant $block $upstream
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set pin_box [[[$block findInst [lindex $scan_partition_order end]] findITerm "$scan_out_port\[$chain\]"] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  set early_count [llength [lsearch -all -index 3 $keyed 1]]
  puts "scan chain $chain: [llength $keyed] top flops ($early_count detector pin registers last), then [llength $scan_partition_order] partitions"
}

# REPAIR
# The update outputs keep no port buffer. Their pin registers stand at the pins, and the strip below the
# spine, which holds them with the detector pin registers and the input buffers, was too crowded for
# detailed routing (top_route_3).
estimate_parasitics -placement
set update_nets [get_nets upd_*]
set_dont_touch $update_nets
buffer_ports -inputs -outputs
unset_dont_touch $update_nets

# Nets of thousands of loads get a buffer tree by gain before the general repair, which would chain
# them by slew.
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= $tree_fanout} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      continue
    }
    puts "buffer tree on [$net getName]"
    rsz::fully_rebuffer $pin
  }
}
repair_design -slew_margin 30 -cap_margin 20

# Timing repair here only closes the gross misses of the estimate, and the clock tree stage repairs
# again with the real clock arrivals.
repair_timing -setup -skip_last_gasp
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/place.odb

# REPORTS
estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max > $reports/place_wns.rpt
report_tns -max >> $reports/place_wns.rpt
report_worst_slack -min >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary \
  > $reports/place_paths.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 \
  > $reports/place_worst.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_design_area
report_cell_usage -file $reports/place_cells.rpt

# The supply grid is left out of the picture, since it would hide the cells.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png
