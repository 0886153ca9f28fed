source flow/openroad/load.tcl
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

# GLOBAL PLACEMENT
# The placer's own design repair is dropped at the end, since its slew repair strings the scan enable
# through some fifty buffers in a row. The repair below builds that net as a tree.
global_placement -timing_driven -routability_driven -density $place_density \
  -keep_resize_below_overflow 0

# SCAN CHAINS
# The scan flops are cut into equal chains by height, from south to north, and each chain runs as a
# serpentine through stripes of its own band. Chain k starts at scan_in[k], and its last flop drives
# scan_out[k] through a new buffer in place of the constant that the RTL holds there.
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
    lappend keyed [list $inst [expr {$band % 2 == 0 ? -$x : $x}] $band]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 2 $keyed]

  set net [port_net $block "$scan_in_port\[$chain\]"]
  foreach member $keyed {
    set inst [lindex $member 0]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  set out_net [port_net $block "$scan_out_port\[$chain\]"]
  set driven $out_net
  while {$driven ne ""} {
    set driver ""
    foreach iterm [$driven getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    set upstream ""
    if {[string match BUF* $master]} {
      set upstream [[$driver findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      error "[$out_net getName] is driven by [$driver getName], not by a constant"
    }
    odb::dbInst_destroy $driver
    if {$driven ne $out_net} {
      odb::dbNet_destroy $driven
    }
    set driven ""
    if {$upstream ne "NULL" && $upstream ne "" && [llength [$upstream getITerms]] == 1} {
      set driven $upstream
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [center [lindex $keyed end 0]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $keyed] flops"
}

# REPAIR
estimate_parasitics -placement
buffer_ports -inputs -outputs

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
tee -quiet -file $reports/place_area.rpt {report_design_area}
tee -quiet -file $reports/place_cells.rpt {report_cell_usage}

set flavours {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master]
      && [regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}
set cell_total [tcl::mathop::+ {*}[dict values $flavours]]
set file [open $reports/place_vt.rpt w]
dict for {flavour count} $flavours {
  puts $file [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $cell_total}]]
}
close $file

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png
