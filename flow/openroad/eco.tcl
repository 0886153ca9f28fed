# The skew session loads SS alone, since with both corners loaded a register's clock arrival mixes them.
set corners [expr {$::env(ECO_STEP) eq "skew" ? {ss} : {ss ff}}]
source flow/openroad/load.tcl
read_db $build/route.odb

set block [ord::get_db_block]
set reports $build/reports

# EXTRACTION
# Extraction drops the router's patches, so it runs in a session of its own that writes no database.
if {$::env(ECO_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/route.spef
  exit
}

# PORT SKEW
# Sign-off of dim_route_7 found 10 of the 1,435 port registers up to 48.85 ps from the mean clk_core arrival
# at SS, against 47.06 ps (5% of the period); dim_route_6 had met it at 46.6 ps on a tree built alike. Each
# port register beyond 43 ps gets a leaf of the same clock source nearby that brings it within 39 ps
# (flow/openroad/port_skew.tcl), as at the top. The skew session finds the moves on the extracted database;
# the repair session makes them once the incremental global route has started, as it splits clock leaves:
# made when the database was read, they stopped the repair's incremental routing (GRT-0703).
set skew_config signoff/mlse_dim.toml
set skew_clock clk_core
set skew_share 0.05
set skew_target 43.0                    ;# ps from the mean
set leaf_reach 15.0                     ;# um from the register's clock pin to the leaf's nearest sink
set leaf_fanout_most 40
# A move must leave the register's inputs 10 ps of setup at SS. On dim_route_8 a bar of -5 ps, which the
# repair below would have taken back to +5 ps, also moved two parity flags (setup 37.6 and 32.5 ps against
# moves of -37.8 and -35.7 ps), and the setup repair then stopped on an incremental route that found no
# segment at a pin (GRT-0703).
set skew_slack_least 10.0               ;# ps of setup at SS beyond the move, at the register's inputs
set skew_moves {}
if {$::env(ECO_STEP) eq "repair"} {
  source $build/eco_skew_moves.tcl
}

# Nets that the ECO makes or changes get placement estimates, and every other net keeps its extracted
# values, since the estimates are set up before the SPEF is read. Without them the repair saw no
# parasitics at all on the changed nets.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
foreach corner $corners {
  read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $build/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

# The skew session writes the moves for the repair session, and no database.
if {$::env(ECO_STEP) eq "skew"} {
  source flow/openroad/port_skew.tcl
  set file [open $reports/eco_skew.rpt w]
  set moves [move_port_registers $block $file {}]
  puts $file "port registers to move to another leaf: [llength $moves]"
  close $file
  set file [open $build/eco_skew_moves.tcl w]
  puts $file [list set skew_moves $moves]
  close $file
  exit
}

proc slacks {} {
  global corners
  set result {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    dict set result $corner setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    dict set result $corner hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  return $result
}

proc pin_map {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc slew_violations {file_name} {
  report_check_types -max_slew -max_capacitance -violators > $file_name
  set report [open $file_name]
  set count [llength [lsearch -all [split [read $report] \n] "*VIOLATED*"]]
  close $report
  return $count
}

set before [slacks]
set file [open $reports/eco.rpt w]
dict for {corner figures} $before {
  puts $file [format "before %s setup WNS %8.2f ps  hold WNS %8.2f ps" $corner \
    [dict get $figures setup] [dict get $figures hold]]
}
set slew_before [slew_violations $reports/eco_electrical_before.rpt]
puts $file "before slew and capacitance violations $slew_before"
puts $file "port registers moved to another leaf: [llength $skew_moves]"

# REPAIR
# Only the last few misses of the extracted database are repaired here. A miss deeper than the floor
# has its cause earlier in the flow.
set eco_floor -30                       ;# ps
set setup_margin 5                      ;# ps
set hold_margin 5                       ;# ps
set misses 0
dict for {corner figures} $before {
  foreach side {setup hold} {
    set slack [dict get $figures $side]
    if {$slack < 0} {
      incr misses
    }
    if {$slack < $eco_floor} {
      close $file
      error [format "%s %s WNS %.1f ps is below the ECO floor of %s ps" $corner $side $slack $eco_floor]
    }
  }
}

incr misses $slew_before
# A moved register's paths are timed again, and hold is repaired with the rest.
incr misses [llength $skew_moves]

# CLOCK LEAVES
# The tree builder clusters a leaf's sinks within 20 um, yet two leaf nets of the banks' P7 clocks kept
# flops 32 to 38 um from their buffer, and six flop clock pins read up to 95.6 ps of slew at TT against the
# 60 ps limit (sign-off, dim_route_4). Splitting leaves in the tree stage moved the miss to another leaf
# and raised the port skew (dim_route_5), so the split is made here, on the routed leaves alone: the flops
# whose clock pin's slew exceeds clock_pin_slew_limit at SS get a buffer of their own at their centre, fed
# from the same leaf net. Those pins are wire-bound and read about 6% more at SS than at TT (101 ps for
# 95.6), while every other flop clock pin read at most 67 ps at SS. None of those flops is a port register,
# and paths into them had at least 28 ps of hold at FF (sign-off, dim_route_4). A bar of 75 ps left two pins
# of dim_route_7 at 66.0 ps at TT (about 70 at SS), so the bar is 62 ps, 60 ps at TT and a little margin.
set clock_pin_slew_limit 62.0           ;# ps, at SS
set clock_leaf_master BUFx4_ASAP7_75t_L
proc slow_clock_sinks {limit} {
  set found {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      dict lappend found [[$iterm getNet] getName] $iterm
    }
  }
  set leaves {}
  dict for {name sinks} $found {
    lappend leaves [list [[ord::get_db_block] findNet $name] $sinks]
  }
  return $leaves
}
set far_leaves [slow_clock_sinks $clock_pin_slew_limit]
puts $file "clock leaves with flop clock pins over $clock_pin_slew_limit ps at SS: [llength $far_leaves]"
set timing_misses $misses
incr misses [llength $far_leaves]

if {$misses > 0} {
  foreach {layer adjustment} {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  foreach pattern $repair_dont_use {
    set_dont_use [get_lib_cells $pattern]
  }
  unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_R]

  set old_pins [pin_map $block]
  set old_insts {}
  foreach inst [$block getInsts] {
    dict set old_insts [$inst getName] [$inst getMaster]
  }

  # Extracted wires put up to 480 ps of slew on a few long nets that repair at global route had
  # left alone, against the 320 ps limit.
  global_route -start_incremental
  foreach move $skew_moves {
    lassign $move inst_name old_leaf new_leaf
    set inst [$block findInst $inst_name]
    set old_net [$block findNet $old_leaf]
    set new_net [$block findNet $new_leaf]
    if {$inst eq "NULL" || $old_net eq "NULL" || $new_net eq "NULL"} {
      error "the move of $inst_name from $old_leaf to $new_leaf names what is not in the database"
    }
    set moved 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $old_net} {
        $iterm disconnect
        $iterm connect $new_net
        incr moved
      }
    }
    if {$moved != 1} {
      error "$inst_name has $moved pins on $old_leaf, not one clock pin"
    }
  }
  set split 0
  foreach leaf $far_leaves {
    lassign $leaf net far
    set x 0
    set y 0
    foreach sink $far {
      lassign [$sink getAvgXY] ok sx sy
      incr x $sx
      incr y $sy
    }
    set name "clock_leaf_split_$split"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_leaf_master] $name]
    $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    foreach sink $far {
      $sink disconnect
      $sink connect $new_net
    }
    puts $file "[$net getName]: [llength $far] sinks moved to $name"
    incr split
  }
  global_connect
  # The new leaf nets get estimates, and every other net its extracted values again.
  if {$split > 0 || [llength $skew_moves] > 0} {
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $build/route.spef
    }
  }
  if {$timing_misses > 0} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -hold -hold_margin $hold_margin -verbose
    repair_timing -setup -setup_margin $setup_margin -verbose
  }

  # Cells that the repair left alone are locked, so that legalization moves only new and resized ones.
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $old_insts [$inst getName]] && [dict get $old_insts [$inst getName]] eq [$inst getMaster]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net whose pins changed or moved loses its wires and is routed again.
  set new_pins [pin_map $block]
  set rerouted 0
  dict for {name terms} $new_pins {
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $terms} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }

  # The router can stop (DRT-1231) on a pin whose net the repair did not touch. Each such pin is written
  # to a list, and flow/openroad/eco_repeat.sh runs this session again, with the nets of the listed pins
  # routed again as well. A second try in the same session does not serve: the router keeps state from the
  # failed one and stalls.
  set access_list $build/eco_access_pins.txt
  set access_nets 0
  if {[file exists $access_list]} {
    set list_file [open $access_list]
    foreach pin_name [split [string trim [read $list_file]] \n] {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]] eq "NULL"
          || [set net [$iterm getNet]] eq "NULL"} {
        error "listed pin $pin_name is not in the database"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr access_nets
        incr rerouted
      }
    }
    close $list_file
  }
  puts $file "nets rerouted for pins that lost their access points before: $access_nets"

  global_route -end_incremental
  set route_output ""
  if {[catch {tee -variable route_output [list detailed_route -output_drc $reports/eco_drc.rpt -verbose 1]} message]} {
    close $file
    if {$message eq "DRT-1231" && [regexp {DRT-1231\] Pin (\S+) does not have access point} $route_output -> pin_name]} {
      # The router prints the database's names, escapes included.
      set list_file [open $access_list a]
      puts $list_file $pin_name
      close $list_file
      error "no access point on $pin_name, listed in $access_list for the next attempt"
    }
    error "detailed routing after the ECO failed: $message"
  }
  global_connect
  set markers 0
  if {[file exists $reports/eco_drc.rpt]} {
    set drc [open $reports/eco_drc.rpt]
    set markers [llength [lsearch -all [split [read $drc] \n] "violation type*"]]
    close $drc
  }
  puts $file "cells added [expr {[llength [$block getInsts]] - [dict size $old_insts]}], nets rerouted $rerouted"
  puts $file "router markers $markers"
  if {$markers > 0} {
    close $file
    error "$markers router markers after the ECO, see $reports/eco_drc.rpt"
  }
} else {
  puts $file "no miss, nothing changed"
}
close $file

write_db $build/eco.odb
