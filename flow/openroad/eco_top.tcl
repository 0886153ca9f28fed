# ECO of the routed top, run as sessions on the routing stage's database (ECO_STEP):
#
#   extract       extracts the routed database once, for the sessions below
#   skew          SS alone, functional constraints: port registers far from the mean clock arrival are
#                 given another leaf, or a leaf buffer of their own on a net above, and registers with too
#                 much clock slew on a net that drives clock buffers a leaf buffer of their own, written as
#                 lists of moves and leaf buffers
#   design        SS alone: the moves and leaf buffers are made, and slew and capacitance are repaired
#   scan          SS alone, shift constraints: the scan enable's tree is built again by timing
#   det_func_ff   FF alone, functional constraints: each detector input's hold slack with each input buffer
#   det_shift_ff  FF alone, shift constraints: the same in shift
#   det_func_ss   SS alone, functional constraints: each detector input's setup slack with each input buffer
#   hold_func     FF alone, functional constraints: the detector inputs get the input buffers that the three
#                 tables choose, and the other hold misses are repaired
#   hold_shift    FF alone, shift constraints: hold is repaired
#   hold_shift_ss SS alone, shift constraints: hold on the scan enable's paths is repaired
#   setup         SS alone, functional constraints: setup is repaired
#   route         SS and FF, functional constraints: the top is routed again in detail
#
# Hold and setup are repaired with one corner loaded, since with two the clock latencies mix them: those
# of the AXI clock, the forwarded clocks and the scan budgets' reference register.
set step $::env(ECO_STEP)
set corners [dict get {extract ss skew ss design ss det_func_ff ff det_shift_ff ff det_func_ss ss hold_func ff
  hold_shift ff hold_shift_ss ss setup ss route {ss ff} scan ss} $step]
set shift_session [expr {$step in {scan det_shift_ff hold_shift hold_shift_ss}}]

# LIBERTY
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, and in shift
# test_mode holds the root gate's and the AXI gate's, so nothing behind them would be timed. The shift session reads the
# platform's sequential views with the gates' enable condition taken off their clock arc, in copies
# made here, so that a held-open gate passes the clock as it does in silicon.
if {$shift_session} {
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
      foreach lib [glob $libraries/asap7sc7p5t_${group}_${flavour}_[string toupper $corners]_nldm_2\[12\]*.lib*] {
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
  set tag [string map {VT {}} [lindex $vt_flavours 0]]
  set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}
  foreach view [concat [list $partition_libs] $black_box_libs] {
    read_liberty [format $view $corners]
  }
} else {
  source flow/openroad/load_top.tcl
}

set input [dict get {extract route skew route design route scan eco_design det_func_ff eco_scan
  det_shift_ff eco_scan det_func_ss eco_scan hold_func eco_scan hold_shift eco_hold_func
  hold_shift_ss eco_hold_shift setup eco_hold_shift_ss route eco_setup} $step]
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

# GUIDES
# A net that a session makes before its incremental global route starts, and that no repair changes after,
# gets no guide, and the detailed route leaves it without wire: the partitions' scan enable net in the first
# route of top_eco_8. Before the route, each such net is made again inside an incremental global route,
# which routes it. So is each clock net that gained a pin when the design session read the database (the
# leaf that a port register moved to, the net that feeds a new leaf buffer, up to 40 um from its old pins),
# since the routing stage's guides need not reach the new pin; it keeps its non-default rule.
if {$step eq "route"} {
  proc unguided_nets {block} {
    set found {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
          && [llength [$net getGuides]] == 0} {
        lappend found $net
      }
    }
    return $found
  }
  set unguided [unguided_nets $block]
  source $build/eco_skew_moves.tcl
  foreach name [concat [lmap move $skew_moves {lindex $move 2}] [lmap split $clock_splits {lindex $split 0}]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the skew session names $name, which is not in the database"
    }
    if {$net ni $unguided} {
      lappend unguided $net
    }
  }
  if {[llength $unguided] > 0} {
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route -start_incremental -congestion_iterations 30
    # Taking a pin off and back did not give the net a guide; a net made inside the incremental route, as
    # the repairs make theirs, gets one, so each such net's pins go to a new net of the same name.
    foreach net $unguided {
      set name [$net getName]
      set type [$net getSigType]
      set iterms [$net getITerms]
      set bterms [$net getBTerms]
      set rule [$net getNonDefaultRule]
      $net rename ${name}_unguided
      set new [odb::dbNet_create $block $name]
      $new setSigType $type
      if {$rule ne "NULL"} {
        $new setNonDefaultRule $rule
      }
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $new
      }
      foreach bterm $bterms {
        $bterm disconnect
        $bterm connect $new
      }
      odb::dbNet_destroy $net
    }
    global_route -end_incremental -congestion_iterations 30 -allow_congestion
    set still [unguided_nets $block]
    if {[llength $still] > 0} {
      error "[llength $still] nets have no guide after the incremental global route, the first\
 [[lindex $still 0] getName]"
    }
    puts "nets given guides again before the route: [llength $unguided]"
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

# DETECTOR INPUTS
# Each detector input runs from its port through one input buffer to its pin register. The functional
# hold repair of top_eco_3 put an HB2xp67 of 84 ps at SS ahead of the buffers of inputs that missed hold
# at FF by up to 2.8 ps, above the strip's keep-out, and those 47 inputs then missed setup at SS by up to
# 33.0 ps; in shift, 668 inputs missed hold at FF by up to 7.8 ps (sign-off of top_eco_3). Here each input
# buffer takes, of the cells below that leave setup at SS, the one with the least delay that meets hold in
# both modes at FF. Three sessions time every input with each cell, one mode and corner each; the hold
# session reads their tables and swaps. On the tables of top_eco_8, 54 inputs (42 of them det_yq_sample) kept
# under 3 ps of hold in shift at FF with the HB2xp67, and over 100 ps of setup at SS; six of them missed hold
# by up to 1.73 ps after the route (sign-off). The HB3xp67 and HB4xp67 give them more delay. They are one and
# two sites wider than the buffer, so the hold session moves each widened buffer to the nearest free sites,
# in the strip's bottom rows where it stands, with every other cell held; the narrower cells stay in place.
set det_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set det_move_limit 8.0                  ;# um, the most that a widened buffer may move (5.3 um on the tables of top_eco_8)
set det_hold_margin 3.0                 ;# ps, for the new route's wires
set det_setup_margin 12.0               ;# ps, for the new route: top_eco_4's took 8.9 ps from one input

# {port instance}: each detector input's buffer, the only load of its port.
proc det_buffers {block} {
  set found {}
  foreach port [get_ports det_*] {
    set name [get_full_name $port]
    set loads [[[$block findBTerm $name] getNet] getITerms]
    if {[llength $loads] != 1} {
      error "detector input $name has [llength $loads] loads, not one input buffer"
    }
    lappend found $name [[lindex $loads 0] getInst]
  }
  return $found
}

# The choice: of the buffer as it stands and the cells that leave the margin of setup at SS, the one with
# the least delay that meets hold in both modes with its margin; where none does, the one with the most
# hold slack at the worse mode.
proc det_choice {block} {
  global det_cells det_hold_margin det_setup_margin det_table build
  foreach table {det_func_ff det_shift_ff det_func_ss} {
    source $build/eco_$table.tcl
  }
  set choice {}
  set short {}
  dict for {port inst} [det_buffers $block] {
    set best ""
    set best_hold -1e9
    # The buffer as it stands comes first, and stays a candidate whatever its setup.
    set own [[$inst getMaster] getName]
    foreach cell [concat [list $own] $det_cells] hold_func [dict get $det_table(det_func_ff) $port] \
        hold_shift [dict get $det_table(det_shift_ff) $port] setup [dict get $det_table(det_func_ss) $port] {
      set hold [expr {min($hold_func, $hold_shift)}]
      if {$setup < $det_setup_margin && $cell ne $own} {
        continue
      }
      if {$hold >= $det_hold_margin} {
        if {$best_hold < $det_hold_margin || $hold < $best_hold} {
          set best $cell
          set best_hold $hold
        }
      } elseif {$best_hold < $det_hold_margin && $hold > $best_hold} {
        set best $cell
        set best_hold $hold
      }
    }
    dict set choice $port [list $inst $best $best_hold]
    if {$best_hold < 0} {
      lappend short $port
    }
  }
  return [list $choice $short]
}

# The hold session gives the detector inputs their buffers first, before any parasitics are set up, since
# the estimator refuses an incremental route after cells were swapped under it (EST-0104).
set det_report {}
if {$step eq "hold_func"} {
  lassign [det_choice $block] choice short
  set swaps {}
  set widened {}
  dict for {port entry} $choice {
    lassign $entry inst cell hold
    set old_width [[$inst getMaster] getWidth]
    if {[[$inst getMaster] getName] ne $cell} {
      if {![$inst swapMaster [[ord::get_db] findMaster $cell]]} {
        error "the buffer [$inst getName] of $port cannot take $cell"
      }
      dict incr swaps $cell
      if {[[$inst getMaster] getWidth] > $old_width} {
        dict set widened [$inst getName] [$inst getLocation]
      }
    }
  }
  # The widened buffers alone are legalized, with no keep-out, so that they stay beside their pins.
  set det_moved 0.0
  if {[dict size $widened] > 0} {
    set held {}
    foreach inst [$block getInsts] {
      if {![dict exists $widened [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    dict for {name location} $widened {
      lassign $location old_x old_y
      lassign [[$block findInst $name] getLocation] new_x new_y
      set moved [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
      set det_moved [expr {max($det_moved, $moved)}]
      puts [format "widened buffer %s moved %.3f um" $name $moved]
      if {$moved > $det_move_limit} {
        error "the widened buffer $name moved $moved um, over $det_move_limit um"
      }
    }
  }
  set det_report [format "detector input buffers swapped: %s; widened and moved: %d, at most %.2f um; inputs\
 left below 0 ps of hold at FF: %d%s" [expr {[dict size $swaps] ? $swaps : "none"}] [dict size $widened] \
    $det_moved [llength $short] [expr {[llength $short] ? ", the first [lrange $short 0 4]" : ""}]]
  puts $det_report
}

# PORT SKEW
# Sign-off of top_eco_5 found one port register of the spine clocked 47.6 ps after the mean core arrival at
# SS, against 47.1 ps; it had stood at 46.7 ps in top_eco_4 on the same tree, and each route moved the mean
# by about a picosecond. Each port register beyond 43 ps gets a leaf nearby that brings it within 39 ps
# (flow/openroad/port_skew.tcl), here before the route, so that the route takes the changed leaves and the
# sessions after this one time the registers where they are clocked now. The skew session finds the moves on
# the extracted database; the design session makes them when it reads the database, before any parasitics
# are set up, since the estimator refuses an incremental route after a pin changed net under it (EST-0104,
# when the moves were made in the design session itself).
set skew_config signoff/mlse_top.toml
set skew_clock clk_core
set skew_share 0.05
set skew_target 43.0                    ;# ps from the mean
set leaf_reach 15.0                     ;# um from the register's clock pin to the leaf's nearest sink
set leaf_fanout_most 40
set skew_slack_least 10.0               ;# ps of setup at SS beyond the move, at the register's inputs
set skew_report {}
set leaf_split_master BUFx4_ASAP7_75t_L ;# the leaf buffer of a late port register or of registers on a net
                                        ;# that drives clock buffers
if {$step eq "design"} {
  source $build/eco_skew_moves.tcl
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
  set split_buffers {}
  foreach split $clock_splits {
    lassign $split net_name registers x y
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "the leaf buffer for $net_name names a net that is not in the database"
    }
    set index [llength $split_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_split_master] clock_pin_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clock_pin_leaf_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach name $registers {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        error "the leaf buffer on $net_name names $name, which is no clocked register in the database"
      }
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect $leaf
    }
    lappend split_buffers [$buffer getName]
  }
  if {[llength $split_buffers]} {
    global_connect
  }
  set skew_report "port registers moved to another leaf: [llength $skew_moves]; leaf buffers added on nets\
 above a late port register's leaf or for registers on nets that drive clock buffers: [llength $split_buffers]"
  puts $skew_report
}

# SCAN ENABLE TREE
# The tree stage builds the scan enable's tree by gain, under the functional constraints that hold scan_en
# low, and on the tree of this run it was a chain of 198 buffers that reached the last scan flops 5.1 ns
# after the pin at SS (placement estimates), beyond the 4 ns shift period. The scan session hangs every load
# of that tree on its input buffer, with the other buffers taken off, and builds the tree again under the
# shift constraints. The loads move when the database is read, before any parasitics (EST-0104), and onto a
# net of their own, which the SPEF does not name.
if {$step eq "scan"} {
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
  # The partitions' pins get a driver of their own beside the input buffer, fed from the port, so that they
  # do not hang at the ends of the flops' tree. Placed on the input buffer itself, it stopped the rebuffering on an incremental
  # route that found no segment at a pin (GRT-0703).
  set partition_net [odb::dbNet_create $block scan_enable_partitions]
  set partition_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_$tag] \
    scan_enable_partition_buffer]
  lassign [$scan_buffer getLocation] scan_x scan_y
  $partition_buffer setLocation [expr {$scan_x + [[$scan_buffer getMaster] getWidth]}] $scan_y
  $partition_buffer setPlacementStatus PLACED
  [$partition_buffer findITerm A] connect $scan_port_net
  [$partition_buffer findITerm Y] connect $partition_net
  set partition_pins 0
  foreach iterm $scan_loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $iterm disconnect
      $iterm connect $partition_net
      incr partition_pins
    }
  }
  if {$partition_pins != 4} {
    error "the scan enable reaches $partition_pins partition pins, not 4"
  }
  global_connect
  set scan_report "scan enable tree taken off: [llength $scan_tree] buffers, [llength $scan_loads] loads"
  puts $scan_report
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
# estimate while every other net keeps its extracted values. The scan budgets' reference register is
# picked by its clock arrival when the SDC is read, so the parasitics come first.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
foreach corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}
set ::clock_tree_built 1
read_sdc [expr {$shift_session ? "constraints/${design}_shift.sdc" : "constraints/$design.sdc"}]
set_propagated_clock [all_clocks]

foreach pattern $repair_dont_use {
  set_dont_use [get_lib_cells $pattern]
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}]

# PORT REGISTERS ON A NET ABOVE THEIR LEAF
# In top_eco_10 the skew session found u_spine_det_yq.q[10]_reg 66.9 ps after the mean core arrival at SS,
# with no leaf within reach bringing it under the target: every leaf at the strip's south end arrives late,
# and sign-off read it 70.3 ps from the mean (limit 47.1 ps). The leaf's buffer and its input wire take about
# 45 ps at SS (placement estimates of the tree stage), so a late port register that no leaf serves gets a
# leaf buffer of its own, fed from a net one or two levels above its leaf, where the arrival at the net's clock
# buffer input nearest the register and the new buffer's delay bring it inside the target, the nearest to the
# mean of those that do. Hung on that net
# without a buffer, u_spine_det_yq.q[10]_reg read 67 ps of clock slew at SS on the tree stage's estimates,
# against sign-off's 60 ps at TT; behind its own buffer it reads under 25 ps. Only late registers move so,
# since a net above clocks earlier. The reset synchronizers' stages stay on their leaf as the other
# synchronizers' do: on the tree stage's estimates the first stages of two of them stood 44.3 and 44.5 ps from
# the mean and would have moved ahead of their second stages.
set upper_reach 60.0                    ;# um from the register's clock pin to the net's nearest buffer input
set upper_levels 2
set upper_slew_most 80.0                ;# ps at SS at that buffer input, where the new buffer's delay is known
set upper_buffer_delay 37.0             ;# ps at SS of a BUFx4 and its input wire, driving one register nearby

# {pin ps}: the slew at SS at every register's clock pin.
proc register_clock_slews {} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF"} {
      dict set slews [get_full_name $pin] $slew
    }
  }
  return $slews
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# {net {register} x y}, x and y in database units, for each port register that gets a buffer of its own.
proc move_to_upper_nets {block report moved latencies} {
  global skew_target skew_slack_least upper_reach upper_levels upper_slew_most upper_buffer_delay
  set dbu [$block getDbUnitsPerMicron]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set patterns [concat [offset_patterns] {*sync.* *_reset.*}]
  set sets [port_register_sets $block]
  set moves {}
  dict for {pin latency} $latencies {
    set off [expr {$latency - $mean}]
    if {$off <= $skew_target} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set inst_name [$inst getName]
    if {$inst_name in $moved || [[$inst getMaster] isBlock]} {
      continue
    }
    set listed 0
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} $inst_name]]} {
        set listed 1
      }
    }
    if {$listed || ![is_port_register $inst_name $sets]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set setup [worst_pin_slack $inst_name max input]
    set net $leaf
    set found ""
    set tried {}
    for {set level 1} {$level <= $upper_levels} {incr level} {
      set driver [clock_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set up ""
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set up [$input getNet]
        }
      }
      set up_driver [expr {$up eq "" ? "" : [clock_driver $up]}]
      if {$up_driver eq "" || ![string match BUF* [[[$up_driver getInst] getMaster] getName]]} {
        break
      }
      # The buffer input on that net nearest the register.
      set nearest ""
      set nearest_distance 1e9
      foreach sink [$up getITerms] {
        if {![$sink isInputSignal] || ![string match BUF* [[[$sink getInst] getMaster] getName]]} {
          continue
        }
        set sink_box [$sink getBBox]
        set distance [expr {(abs(([$sink_box xMin] + [$sink_box xMax]) / 2 - $x)
                              + abs(([$sink_box yMin] + [$sink_box yMax]) / 2 - $y)) / double($dbu)}]
        if {$distance < $nearest_distance} {
          set nearest $sink
          set nearest_distance $distance
        }
      }
      set net $up
      if {$nearest eq "" || $nearest_distance > $upper_reach} {
        lappend tried [format "%s: no buffer input within %.0f um" [$up getName] $upper_reach]
        continue
      }
      set sink_pin [get_pins [[$nearest getInst] getName]/[[$nearest getMTerm] getName]]
      set times [dict get [::clock_arrival::at_vertex [lindex [$sink_pin vertices] 0] rise] $::skew_clock]
      set estimate [expr {[lindex $times 1] * 1e12 + $upper_buffer_delay}]
      set slew [get_property $sink_pin slew_max]
      set shift [expr {$estimate - $latency}]
      if {abs($estimate - $mean) > $skew_target - 4.0 || $slew > $upper_slew_most
          || $setup + min(0.0, $shift) < $skew_slack_least} {
        lappend tried [format "%s: %.1f ps from the mean, slew %.1f ps, setup left %.1f ps" [$up getName] \
          [expr {$estimate - $mean}] $slew [expr {$setup + min(0.0, $shift)}]]
        continue
      }
      # Of the nets that serve, the one that brings the register nearest the mean.
      if {$found eq "" || abs($estimate - $mean) < abs([lindex $found 1] - $mean)} {
        set found [list $up $estimate $slew $nearest_distance]
      }
    }
    if {$found eq ""} {
      puts $report [format "  %s at %.1f ps from the mean: no net above its leaf serves (%s), left" $inst_name $off \
        [join $tried "; "]]
      continue
    }
    lassign $found up estimate slew distance
    lappend moves [list [$up getName] [list $inst_name] $x $y]
    puts $report [format "  %s at %.1f ps from the mean: a leaf buffer of its own on %s in place of %s, whose buffer\
 input %.1f um away with %.1f ps of slew brings it %.1f ps from the mean (setup %.1f ps at its inputs)" $inst_name \
      $off [$up getName] [$leaf getName] $distance $slew [expr {$estimate - $mean}] $setup]
  }
  return $moves
}

# REGISTERS ON A NET THAT DRIVES CLOCK BUFFERS
# The tree builder hung two AXI address registers on a net of the AXI clock's second level, which also runs
# 70 um south to a leaf buffer; sign-off read 76.6 ps of slew at TT at u_axi.ar_addr_q[3]_reg/CLK (limit 60 ps,
# top_eco_10). Where a register's clock pin on a net that also drives clock buffers reads more than the bar
# below at SS, every register on that net gets a leaf buffer of its own at their centre, fed from the same net.
# The buffer delays them by its own delay, about 25 ps, which brings them nearer the leaves' registers of the
# same net.
set leaf_split_slew 60.0                ;# ps at SS

# {net {registers} x y} for each such net, x and y in database units.
proc clock_pin_leaves {block report slews taken} {
  global leaf_split_slew
  set splits {}
  set nets {}
  dict for {pin slew} $slews {
    if {$slew <= $leaf_split_slew} {
      continue
    }
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    set drives_buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set drives_buffers 1
      }
    }
    if {!$drives_buffers} {
      puts $report [format "  %s: %.1f ps of clock slew at SS on the leaf %s, left" $pin $slew [$net getName]]
      continue
    }
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set registers {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
          && [$inst getName] ni $taken} {
        lappend registers [$inst getName]
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $registers] == 0} {
      puts $report "  $name: no register among its loads, left"
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend splits [list $name $registers $x $y]
    puts $report [format "  %s: %d registers get a leaf buffer at (%.1f, %.1f): %s" $name [llength $registers] \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
      [join $registers ", "]]
  }
  return $splits
}

# The skew session: the moves, found on the extracted database and written for the design session; this
# session writes no database.
if {$step eq "skew"} {
  source flow/openroad/port_skew.tcl
  set file [open $reports/eco_skew.rpt w]
  # The arrivals and slews that the sessions below compare are read before any register moves.
  set skew_latencies [clock_latencies $skew_clock]
  set pin_slews [register_clock_slews]
  set moves [move_port_registers $block $file {}]
  puts $file "port registers to move to another leaf: [llength $moves]"
  set upper [move_to_upper_nets $block $file [lmap move $moves {lindex $move 0}] $skew_latencies]
  puts $file "port registers to get a leaf buffer on a net above their leaf: [llength $upper]"
  set splits [clock_pin_leaves $block $file $pin_slews [lmap entry $upper {lindex $entry 1 0}]]
  puts $file "clock nets whose registers get a leaf buffer of their own: [llength $splits]"
  close $file
  set file [open $build/eco_skew_moves.tcl w]
  puts $file [list set skew_moves $moves]
  puts $file [list set clock_splits [concat $upper $splits]]
  close $file
  exit
}

# DETECTOR INPUTS
# {port slack}: each detector input's worst slack, in ps, on the side given.
proc det_slacks {side} {
  set found {}
  foreach path [find_timing_paths -from [get_ports det_*] -path_delay $side -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    set slack [get_property $path slack]
    if {![dict exists $found $start] || $slack < [dict get $found $start]} {
      dict set found $start $slack
    }
  }
  return $found
}

if {[string match det_* $step]} {
  set side [expr {$step eq "det_func_ss" ? "max" : "min"}]
  set buffers [det_buffers $block]
  set table {}
  # First with the buffers as they stand, then with each cell of the list.
  foreach cell [concat [list {}] $det_cells] {
    if {$cell ne ""} {
      dict for {port inst} $buffers {
        if {[[$inst getMaster] getName] ne $cell} {
          replace_cell [$inst getName] $cell
        }
      }
    }
    set slacks [det_slacks $side]
    dict for {port inst} $buffers {
      if {![dict exists $slacks $port]} {
        error "detector input $port has no $side path with [expr {$cell eq "" ? "its own buffer" : $cell}]"
      }
      dict lappend table $port [format %.2f [dict get $slacks $port]]
    }
  }
  set file [open $build/eco_$step.tcl w]
  puts $file [list set det_table($step) $table]
  close $file
  exit
}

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
  # Cells that were there before and keep their cell, or took one no wider, are locked, so that
  # legalization moves only new, widened and spread ones.
  set db [ord::get_db]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_insts $name] && [$inst getPlacementStatus] eq "PLACED"
        && [[$inst getMaster] getWidth] <= [[$db findMaster [dict get $old_insts $name]] getWidth]} {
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
# The top's tree takes 0.9 ns of the shift period to the partitions' scan_en pins after the top's 1.8 ns
# outside, and each partition's own tree the rest, from the 2.7 ns outside that its shift constraints give it
# (the plan's "DFT"). Those pins have no arc in the partitions' views, so they are no endpoint for the
# rebuffering (RSZ-2005: no solution, tried on their buffer); their net is buffered for slew, capacitance and
# length by the design repair, and the bound below serves the report.
set partition_tree_share 900            ;# ps from the top's pin to the partitions' pins
if {$step eq "scan"} {
  set old_insts [inst_masters $block]
  dict unset old_insts scan_enable_partition_buffer
  set port_arrival [expr {[mean_clock_arrival clk_scan] + 1800}]
  set partition_bound [expr {$port_arrival + $partition_tree_share}]
  set_max_delay -ignore_clock_latency -from [get_ports $scan_enable_port] -to [get_pins u_dim_*/$scan_enable_port] \
    $partition_bound
  foreach {layer adjustment} {M2 0.15 M3 0.1 M4 0.05 M5 0.05 M6 0.05 M7 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental -congestion_iterations $congestion_iterations
  rsz::fully_rebuffer [get_pins [$scan_buffer getName]/Y]
  repair_design -slew_margin 10 -cap_margin 10
  legalize_new $block $old_insts
  global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/eco_scan_congestion.rpt
  estimate_parasitics -placement
  read_spef $spef
  set file [open $reports/eco_scan.rpt w]
  puts $file $scan_report
  puts $file "scan enable tree built again: [expr {[llength [$block getInsts]] - [dict size $old_insts]}] buffers"
  puts $file [format "bound to the partitions' pins: %.1f ps, the pin's arrival %.1f ps and %d ps for the tree" \
    $partition_bound $port_arrival $partition_tree_share]
  foreach {label ends} [list "the top's registers" [all_registers -data_pins] "the partitions' pins" \
                           [get_pins u_dim_*/$scan_enable_port]] {
    set worst [lindex [find_timing_paths -from [get_ports $scan_enable_port] -to $ends -path_delay max \
                         -group_path_count 1] 0]
    if {$worst eq ""} {
      error "no timed path from $scan_enable_port to $label"
    }
    puts $file [format "worst shift setup at SS from %s to %s: %.1f ps (estimated new nets)" $scan_enable_port \
      $label [get_property $worst slack]]
  }
  close $file
  report_checks -from [get_ports $scan_enable_port] -to [all_registers -data_pins] -path_delay max -format end \
    -group_path_count 5 > $reports/eco_scan_paths.rpt
  write_db $build/eco_scan.odb
  exit
}

# Hold is repaired with a margin for the new wires. Routed again, top_eco_3's repair at a margin of 2 ps
# left one hop from a detector pin register into the spine at -1.8 ps at FF (sign-off), and those hops
# have over 600 ps of setup at SS, so the margin is 5 ps.
set hold_margin 5                       ;# ps
if {$step in {hold_func hold_shift hold_shift_ss}} {
  # The detector inputs get no delay cells: the hold session chose their buffers when it read the
  # database, and the misses that no buffer mends stay listed.
  set_false_path -hold -from [get_ports det_*]
  # At SS only the scan enable's paths are repaired, which no other session times at that corner.
  if {$step eq "hold_shift_ss"} {
    set_false_path -hold -from [all_registers]
    set_false_path -hold -from [get_ports {s_axi_* scan_in*} -filter "direction == input"]
  }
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
  puts $file [format "%s: %s hold WNS before %.2f ps, after %.2f ps (estimated new nets, detector inputs\
 left out), cells added %d" $step [string toupper $corners] $before $after $added]
  if {$det_report ne ""} {
    puts $file $det_report
  }
  close $file
  report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_${step}_hold.rpt
  write_db $build/eco_$step.odb
  exit
}

# SETUP
# The routed top missed setup at SS on one output, scan_out[6] of the partition u_dim_yq, by 13.4 ps
# (sign-off of top_eco_3): its wire crosses the strip to the south pins through a chain of repeaters, and
# no stage after routing repaired setup. Here setup is repaired at SS alone. The detector inputs are left
# out, since their buffers were chosen against hold in the hold session; delay cells are not removed.
# The margin allows for the new route: on the wires of top_route_8 the scan outputs missed by 6.2 ps at
# most (sign-off), and after top_eco_3's route of the same paths by 13.4 ps.
set setup_margin 15                     ;# ps
if {$step eq "setup"} {
  set old_insts [inst_masters $block]
  set_false_path -setup -from [get_ports det_*]
  set before [expr {[sta::worst_slack_cmd max] * 1e12}]
  set misses_before [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]
  foreach {layer adjustment} {M2 0.15 M3 0.1 M4 0.05 M5 0.05 M6 0.05 M7 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental -congestion_iterations $congestion_iterations
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -verbose
  legalize_new $block $old_insts
  global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/eco_setup_congestion.rpt
  estimate_parasitics -placement
  read_spef $spef
  set after [expr {[sta::worst_slack_cmd max] * 1e12}]
  set misses_after [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]
  set changed 0
  dict for {name master} $old_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      incr changed
    }
  }
  set added [expr {[llength [$block getInsts]] - [dict size $old_insts]}]
  set file [open $reports/eco_setup.rpt w]
  puts $file [format "setup: SS setup WNS before %.2f ps on %d endpoints, after %.2f ps on %d (estimated new\
 nets, detector inputs left out), cells added %d, resized or removed %d" $before $misses_before $after \
    $misses_after $added $changed]
  close $file
  report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_setup_paths.rpt
  write_db $build/eco_setup.odb
  exit
}

# SLEW AND CAPACITANCE
# Slew and capacitance are repaired first, at SS alone, so that the sessions after it time the cells that it
# changes. In top_eco_4 this repair ran after the hold sessions, and the buffers that it put beside two
# detector pin registers' outputs took the load off their other branch, whose hop into the spine then missed
# hold by 3.5 ps at FF (sign-off).
if {$step eq "design"} {
  set old_insts [inst_masters $block]
  foreach name $split_buffers {
    dict unset old_insts $name
  }
  set file [open $reports/eco_design.rpt w]
  puts $file $skew_report
  puts $file [format "before: slew violations %d, capacitance violations %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  foreach {layer adjustment} {M2 0.15 M3 0.1 M4 0.05 M5 0.05 M6 0.05 M7 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental -congestion_iterations $congestion_iterations

  repair_design -slew_margin 10 -cap_margin 10

  # SLEW LEFT OVER
  # repair_design left 12 pins over their slew limit in top_eco_3, and after its new route sign-off found 5:
  # the test_mode input, which reaches the clock generator's gates, mux and test synchronizer over 90 um of
  # wire with no buffer, since an input under case analysis gets no port buffer, and an AND2x2 that drives a
  # pin register 126 um away in the strip, which the new route took from under the limit to 348 ps. Each net
  # of at least 50 um with a cell's pin above 85% of the cells' limit of 320 ps, each of at least 100 um
  # above 75%, and any net with a cell's pin over the limit, gets a stronger cell of the same function as its
  # driver, or, where a port, a block or a register drives it, a buffer beside the driver; three rounds at
  # most. Registers keep their cells, since a faster register would take hold slack from the paths that the
  # hold sessions mend. The partitions' input pins keep their views' own limits, which they meet. The
  # second target is top_eco_4's: its new route took two nets of 126 um, each driven by an AND2x2 from
  # the spine, from under 85% to 355 ps, the worst with 91.6 ps of wire delay at SS; at 75% the route of
  # top_eco_8 took three such nets of about 125 um from under 240 ps to up to 327 ps, so it is 65%.
  set slew_limit 320.0                    ;# ps, the cells' Liberty default_max_transition
  set slew_targets {50.0 0.85 100.0 0.65} ;# um of half the perimeter of the net's pins' box, and the target

  proc net_span {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
      return 0.0
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                   - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  }

  # {pin slack}: the pins over their limit, from the timer's own list, and the cells' input pins above the
  # target for their net's span.
  proc slew_candidates {report} {
    global slew_limit slew_targets
    report_check_types -max_slew -violators > $report
    set pins {}
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
        dict set pins $pin $slack
      }
    }
    close $file
    if {[dict size $pins] == 0 && [sta::max_slew_violation_count] > 0} {
      error "[sta::max_slew_violation_count] slew violations, but none read from $report"
    }
    set file [open $report a]
    foreach net [get_nets *] {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] ne "SIGNAL"} {
        continue
      }
      set span [net_span $db_net]
      set target ""
      foreach {least fraction} $slew_targets {
        if {$span >= $least} {
          set target [expr {$fraction * $slew_limit}]
        }
      }
      if {$target eq ""} {
        continue
      }
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {$slew > $target && ![dict exists $pins [get_full_name $pin]]} {
          dict set pins [get_full_name $pin] [expr {$target - $slew}]
          puts $file [format "above the target of %.0f ps: %s %.2f" $target [get_full_name $pin] $slew]
        }
      }
    }
    close $file
    return $pins
  }

  proc stronger_cell {master} {
    if {![regexp {^([A-Za-z0-9]+)x([0-9]+)f?_ASAP7_75t_([A-Z]+)$} $master -> base size vt]} {
      return ""
    }
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet ${base}x*_ASAP7_75t_$vt] {
      set name [get_name $lib_cell]
      if {[regexp "^${base}x(\[0-9\]+)f?_ASAP7_75t_$vt\$" $name -> other] && $other > $size} {
        lappend sizes [list $other $name]
      }
    }
    if {[llength $sizes] == 0} {
      return ""
    }
    # The smallest of at least three times the drive, or else the strongest.
    set sizes [lsort -integer -index 0 $sizes]
    foreach entry $sizes {
      if {[lindex $entry 0] >= 3 * $size} {
        return [lindex $entry 1]
      }
    }
    return [lindex $sizes end 1]
  }

  set slew_buffer_cell BUFx6f_ASAP7_75t_R
  set slew_fixes {}
  for {set round 1} {$round <= 3} {incr round} {
    # The nets first, each once, since a buffer moves the net's other pins to a new net.
    set nets {}
    dict for {name slack} [slew_candidates $reports/eco_slew_round_$round.rpt] {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {$inst in {NULL {}}} {
          error "slew report names $name, whose instance is not in the database"
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
      } else {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "slew report names $name, which is no pin or port"
      }
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if {$net in {NULL {}}} {
        error "no net at $name"
      }
      if {![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] [list $net $name]
      }
    }
    if {[dict size $nets] == 0} {
      break
    }
    dict for {net_name entry} $nets {
      lassign $entry net name
      if {[$net getSigType] ne "SIGNAL"} {
        lappend slew_fixes "round $round: $net_name is a [$net getSigType] net, left"
        continue
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set master [expr {$driver eq "" ? "" : [[$driver getInst] getMaster]}]
      set register [expr {$master ne "" && [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
      set stronger [expr {$master eq "" || [$master isBlock] || $register ? "" : [stronger_cell [$master getName]]}]
      if {$stronger ne ""} {
        replace_cell [[$driver getInst] getName] $stronger
        lappend slew_fixes "round $round: [[$driver getInst] getName] [$master getName] -> $stronger ($name)"
        continue
      }
      if {$driver ne "" && ![$master isBlock] && !$register} {
        lappend slew_fixes "round $round: [[$driver getInst] getName] [$master getName] has no stronger cell ($name)"
        continue
      }
      # A port, a block or a register drives the net: a buffer beside the driver's pin takes every load.
      if {$driver eq ""} {
        set bterms [$net getBTerms]
        if {[llength $bterms] != 1} {
          error "net $net_name has no driving cell and [llength $bterms] ports"
        }
        set box [[lindex $bterms 0] getBBox]
      } else {
        set box [$driver getBBox]
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      insert_buffer -net $net_name -buffer_cell $slew_buffer_cell -location [list $x $y] \
        -buffer_name slew_buffer
      lappend slew_fixes "round $round: $slew_buffer_cell at ([format %.1f $x], [format %.1f $y]) on $net_name ($name)"
    }
  }

  legalize_new $block $old_insts
  global_route -end_incremental -congestion_iterations $congestion_iterations -allow_congestion \
    -congestion_report_file $reports/eco_design_congestion.rpt
  estimate_parasitics -placement
  read_spef $spef
  puts $file [format "after (estimated new nets): slew violations %d, capacitance violations %d, cells added %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[llength [$block getInsts]] - [dict size $old_insts]}]]
  puts $file "slew repairs after repair_design: [llength $slew_fixes]"
  foreach fix $slew_fixes {
    puts $file "  $fix"
  }
  close $file
  write_db $build/eco_design.odb
  exit
}

# ROUTE
# The top is routed again, with both corners loaded for the report.
source $build/eco_route_pins.tcl
set file [open $reports/eco.rpt w]
proc electrical_state {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {[sta::worst_slack_scene [sta::find_scene ss] max] * 1e12}]]
}
lassign [electrical_state] slews capacitances setup
puts $file [format "before routing (estimated new nets): slew violations %4d  capacitance violations %4d  setup WNS ss\
 %8.2f ps" $slews $capacitances $setup]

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

# Every net whose pins changed, moved or were resized, or that the routing stage's markers name, is
# counted here for the report.
set changed 0
dict for {name terms} [pin_map $block] {
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne $terms || [dict exists $marker_nets $name]} {
    incr changed
  }
}
puts $file "cells added since the routing stage [expr {[llength [$block getInsts]] - $old_inst_count}]"
puts $file "nets changed $changed, of them [dict size $marker_nets] named by markers"
flush $file

# DETAILED ROUTE
# Every wire is taken off and the whole top is routed again from its guides: the routing stage's for the
# nets that kept their pins, the incremental global routes' for the rest. A detailed route that keeps the
# other nets' wires, in a fresh session, routed every net with guides again over its old wires (1.15 m of
# wire against 0.93 m, 177,736 violations after pass 0, top_eco_1). The router keeps the last pass, not the
# best; sixteen passes left 282 markers in top_route_6 and pass 17 threw them back to 1,540, so it stops after
# pass 16. The routing stage's detailed route stops after pass 0, since its wires serve only the extraction
# (flow/openroad/droute_top.tcl).
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set eco_route_passes 16
detailed_route -output_drc $reports/eco_drc.rpt -output_maze $build/logs/eco_maze.log \
  -drc_report_iter_step 10 -droute_end_iter $eco_route_passes -verbose 1
global_connect

# The route is written before the checks, so that a failing check leaves it to be read: the route of
# top_eco_9 took 3 hours 43 minutes and stopped on five shapes inside a partition with nothing written.
# Nothing in the flow reads this database.
write_db $build/eco_unchecked.odb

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
