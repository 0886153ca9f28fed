# ECO of the routed top, run as four sessions on the routing stage's database (ECO_STEP):
#
#   extract     extracts the routed database once, for the sessions below
#   hold_func   FF alone, functional constraints: the detector pin registers' tree loses a delay buffer,
#               and hold is repaired
#   hold_shift  FF alone, shift constraints: hold is repaired
#   route       SS and FF, functional constraints: slew and capacitance are repaired, and the top is routed
#               again in detail
#
# Hold is repaired with one corner loaded, since with two the AXI clock's latency mixes them. Setup at SS
# is read in the last session, with the new nets estimated and every other net extracted.
set step $::env(ECO_STEP)
set corners [dict get {extract ss hold_func ff hold_shift ff route {ss ff}} $step]

# LIBERTY
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, and in shift every
# gate's test enable is held, so nothing behind a gate would be timed. The shift session reads the
# platform's sequential views with the gates' enable condition taken off their clock arc, in copies
# made here, so that a held-open gate passes the clock as it does in silicon.
if {$step eq "hold_shift"} {
  set design $::env(DESIGN)
  set build $::env(BUILD)
  set platform $::env(PLATFORM)
  source flow/config/$design.tcl
  set libraries $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  set copies $build/eco_liberty
  file mkdir $copies
  set gate_condition {when : "(ENA) + (!ENA * SE)";}
  foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $libraries/asap7sc7p5t_${group}_${flavour}_FF_nldm_2\[12\]*.lib*] {
        if {$group eq "SEQ"} {
          set text [exec zcat -f $lib]
          set taken [regsub -all -line "^\\s*[string map {( \\( ) \\) * \\* + \\+} $gate_condition]\\s*$" $text {} text]
          if {$taken == 0} {
            error "no clock gate enable condition found in $lib"
          }
          set lib $copies/[file rootname [file tail $lib]].lib
          set file [open $lib w]
          puts -nonewline $file $text
          close $file
          puts "clock gate enable conditions taken off: $taken in [file tail $lib]"
        }
        read_liberty $lib
      }
    }
  }
  read_liberty $libraries/$macro_master.lib
  set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
  foreach view [concat [list $partition_libs] $black_box_libs] {
    read_liberty [format $view ff]
  }
} else {
  source flow/openroad/load_top.tcl
}

set input [dict get {extract route hold_func route hold_shift eco_hold_func route eco_hold_shift} $step]
read_db $build/$input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set spef $build/eco_route.spef

# NAMES
# A net named as an instance (the detector tap's repeaters) is read from the SPEF as that instance's
# pins, so such a net gets the suffix _net first, as in the finish stage.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL" && ([$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net])} {
    error "net $name has the name of an instance and cannot be renamed"
  }
}

# Each net's instance pins, with their cell, place and orientation; a net whose entry changes is routed again.
proc pin_map {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]\
 [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# EXTRACTION
# Extraction drops the router's patches, so the routed database is extracted in a session of its own
# that writes no database. The routed database's pins are kept for the last session.
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  set file [open $build/eco_route_pins.tcl w]
  puts $file [list set old_pins [pin_map $block]]
  puts $file [list set old_inst_count [llength [$block getInsts]]]
  close $file
  exit
}

# PARASITICS AND CONSTRAINTS
# Placement estimates are set up before the SPEF is read, so that nets made or changed here get an
# estimate while every other net keeps its extracted values. The port budgets' reference register is
# picked by its clock arrival when the SDC is read, so the parasitics come first.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# DETECTOR PIN REGISTERS' TREE
# The tree stage set the delay buffers ahead of the detector tap on placement estimates. Routed and
# extracted, the detector inputs missed hold at FF by up to 13.6 ps at 1,060 pin registers, with at
# least 27 ps of setup at SS (sign-off, top_route_6b). One buffer of the chain is worth about 15 ps at FF
# and 23 ps at SS there, so the last one is taken out: timed alone (top_eco_1), that left 15 misses at FF,
# on the pin registers' hops into the spine, which have over 680 ps of setup at SS, and 4.5 ps of setup
# at SS on the detector inputs. A second buffer would break setup at SS on 156 of them.
# The tree stage now takes that buffer out itself (flow/openroad/cts_top.tcl), so on a database of its
# the ECO takes out none.
set det_buffers_removed 0
if {$step eq "hold_func"} {
  set chain {}
  foreach inst [$block getInsts] {
    if {[regexp {^det_delay_(\d+)$} [$inst getName] -> index]} {
      lappend chain [list $index $inst]
    }
  }
  set chain [lsort -integer -index 0 $chain]
  if {$det_buffers_removed && [llength $chain] <= $det_buffers_removed} {
    error "the detector tap has [llength $chain] delay buffers, $det_buffers_removed to remove"
  }
  for {set k 0} {$k < $det_buffers_removed} {incr k} {
    set last [lindex $chain end 1]
    set chain [lrange $chain 0 end-1]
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
  puts "detector tap delay buffers removed: $det_buffers_removed, left: [llength $chain]"
}

estimate_parasitics -placement
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}
set ::clock_tree_built 1
read_sdc [expr {$step eq "hold_shift" ? "constraints/${design}_shift.sdc" : "constraints/$design.sdc"}]
set_propagated_clock [all_clocks]

foreach pattern $repair_dont_use {
  set_dont_use [get_lib_cells $pattern]
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]

# Global routing is incremental and may end with some overflow, as the routing stage's did; the detailed
# route and its markers are what count.
set congestion_iterations 30

# New cells stay out of the strip's bottom rows, under the south pins' wires. Delay cells legalized there
# left the detailed route of top_route_7 with 8,812 markers in the strip's bottom 11 um; in the first full
# route of this stage 617 of its 665 delay cells stood below y = 10 um, and the route ran at 14,731
# violations after pass 4 against 3,967 for the routing stage's own (top_eco_1).
set strip_keepout 10.0                  ;# um above the core's bottom edge

proc legalize_new {block old_insts} {
  global strip_keepout
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set keepout [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + round($strip_keepout * $dbu)}]]
  # Cells that were there before and keep their cell are locked, so that legalization moves only new,
  # resized and spread ones.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name] && [dict get $old_insts $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  odb::dbBlockage_destroy $keepout
  check_placement -verbose
}

proc inst_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# HOLD
# Hold is repaired with a small margin for the new wires, since each delay cell on a detector input
# costs about 2.3 times its FF delay in setup at SS. The misses are shallow: timed alone after the tree
# change, the functional mode missed by up to 9 ps on the pin registers' hops into the spine, and shift
# by up to 8 ps on the detector inputs and 30 ps on the AXI inputs (top_eco_1). Each of those detector
# inputs kept at least 40 ps of setup at SS after a cell of 2.3 times its miss.
set hold_margin 2                       ;# ps
# In shift the detector inputs miss hold at every corner, by up to 11 ps at SS and 13 ps at FF and TT
# (sign-off, top_route_8), and the delay cells that this session put on them (1,072 with the rest) each cost
# their SS delay of the functional mode's setup at SS, where those inputs keep 26.9 ps. They are left out of
# the shift repair, and their shift hold stays listed.
if {$step eq "hold_shift"} {
  set_false_path -hold -from [get_ports det_*]
}
if {$step in {hold_func hold_shift}} {
  set old_insts [inst_masters $block]
  set before [expr {[sta::worst_slack_cmd min] * 1e12}]
  foreach {layer adjustment} {M2 0.15 M3 0.1 M4 0.05 M5 0.05 M6 0.05 M7 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The incremental global route gives the new and changed nets their guides; their wires are taken off
  # in the last session.
  global_route -start_incremental -congestion_iterations $congestion_iterations
  repair_timing -hold -hold_margin $hold_margin -verbose
  legalize_new $block $old_insts
  global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/eco_${step}_congestion.rpt
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef $spef
  }
  set after [expr {[sta::worst_slack_cmd min] * 1e12}]
  set added [expr {[llength [$block getInsts]] - [dict size $old_insts]}]
  set file [open $reports/eco_$step.rpt w]
  puts $file [format "%s: FF hold WNS before %.2f ps, after %.2f ps (estimated new nets), cells added %d" \
    $step $before $after $added]
  close $file
  report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_${step}_hold.rpt
  write_db $build/eco_$step.odb
  exit
}

# ROUTE
# Slew and capacitance are repaired here, with both corners loaded.
source $build/eco_route_pins.tcl
set old_insts [inst_masters $block]
set file [open $reports/eco.rpt w]
proc electrical_state {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]]
}
lassign [electrical_state] slews capacitances setup
puts $file [format "after hold repair:    slew violations %4d  capacitance violations %4d  setup WNS ss %8.2f ps" \
  $slews $capacitances $setup]

foreach {layer adjustment} {M2 0.15 M3 0.1 M4 0.05 M5 0.05 M6 0.05 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $congestion_iterations
repair_design -slew_margin 10 -cap_margin 10

# The routing stage's markers: their count, and the nets they name, for the report.
set markers_before 0
set marker_nets {}
set drc [open $reports/droute_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr markers_before
  } elseif {[regexp {srcs:(.*)} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS VDDA}} {
        dict set marker_nets [string map {\\ {}} $name] 1
      }
    }
  }
}
close $drc

# The cells beside the south-west partition's pins are not spread here. Spread after routing, 1,566 of them
# in 142 rows, they took the new route's first pass from 34,795 violations to 50,557 (top_eco_1), though
# the same spreading before the tree had cleared that column in top_route_7.
legalize_new $block $old_insts

# Every net whose pins changed, moved or were resized, or that the routing stage's markers name, is
# counted here for the report.
set changed 0
dict for {name terms} [pin_map $block] {
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $terms || [dict exists $marker_nets $name]} {
    incr changed
  }
}
global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
  -congestion_report_file $reports/eco_congestion.rpt

estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}
lassign [electrical_state] slews capacitances setup
puts $file [format "repaired, estimated:  slew violations %4d  capacitance violations %4d  setup WNS ss %8.2f ps" \
  $slews $capacitances $setup]
puts $file "cells added since the routing stage [expr {[llength [$block getInsts]] - $old_inst_count}]"
puts $file "nets changed $changed, of them [dict size $marker_nets] named by markers"
flush $file

# DETAILED ROUTE
# Every wire is taken off and the whole top is routed again from its guides: the routing stage's for the
# nets that kept their pins, the incremental global routes' for the rest. A detailed route that keeps the
# other nets' wires, in a fresh session, routed every net with guides again over its old wires (1.15 m of
# wire against 0.93 m, 177,736 violations after pass 0, top_eco_1). The passes are those of the routing
# stage (flow/openroad/droute_top.tcl).
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set eco_route_passes 16
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/eco_maze.log \
  -drc_report_iter_step 10 -droute_end_iter $eco_route_passes -verbose 1
global_connect

# CHECKS
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  close $file
  error "[llength $unrouted] nets have no wire after the ECO, the first [lrange $unrouted 0 4]"
}

if {[check_antennas -report_file $reports/eco_antennas.rpt] > 0} {
  close $file
  error "antenna violations after the ECO, see $reports/eco_antennas.rpt"
}

# Nothing below M7 may cross a partition or the PLL, apart from the access to their pins at the edge.
set keepout_layers {M1 M2 M3 M4 M5 M6}
set edge [expr {round(0.4 * $dbu)}]
set keepout_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepout_boxes [$inst getBBox]
  }
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $keepout_layers} {
        continue
      }
      foreach box $keepout_boxes {
        if {[$shape xMin] < [$box xMax] - $edge && [$shape xMax] > [$box xMin] + $edge
            && [$shape yMin] < [$box yMax] - $edge && [$shape yMax] > [$box yMin] + $edge} {
          incr crossings
        }
      }
    }
  }
}
if {$crossings > 0} {
  close $file
  error "$crossings wire shapes below M7 cross a macro after the ECO"
}

set markers 0
if {[file exists $reports/eco_drc.rpt]} {
  set drc [open $reports/eco_drc.rpt]
  set markers [llength [lsearch -all [split [read $drc] \n] "violation type*"]]
  close $drc
}
puts $file "router markers: $markers_before before the ECO, $markers after"
close $file
write_db $build/eco.odb

# The markers left are counted for the run record and judged by sign-off, as after the routing stage.
puts "router markers: $markers_before before the ECO, $markers after"
