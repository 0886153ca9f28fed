# Patch of the routed top, run as sessions on the ECO's database (PATCH_STEP):
#
#   extract      extracts the ECO's database once, for the sessions below
#   edit         SS alone, functional constraints: the drivers of pins above the slew target get a stronger
#                cell, a port register clocked too far from the mean core arrival moves to a leaf of the
#                same tree nearby, and the nets that the ECO route's markers name, with their neighbours,
#                are listed to be routed again
#   guard_func   FF alone, functional constraints: hold on the changed cells' paths; the cells short of it
#                are listed for the edit to leave out when it runs again
#   guard_shift  FF alone, shift constraints: the same in shift
#   route        one round (PATCH_ROUND): the listed nets are routed again with every other net's wires held
#                in place, and their new wires written out as text
#   splice       the same round: the new wires go into the edited database, which is checked and written
#   judge        the same round: the checker's markers are compared with those of the ECO's database in the
#                same boxes, and the nets beside the patch's own join the next round
#
# flow/openroad/patch_top.sh runs the rounds. The ECO's route of the whole top ended with one marker, one pin
# over the slew limit and one port register 0.6 ps beyond the port skew limit (top_eco_5); a route of the
# whole top again moves every net and brings misses of its own, so the patch touches only the nets that it
# changes.
set step $::env(PATCH_STEP)
set corners [dict get {extract ss edit ss guard_func ff guard_shift ff route ss splice ss judge ss} $step]
set shift_session [expr {$step eq "guard_shift"}]

# LIBERTY
# As in the ECO's shift sessions (flow/openroad/eco_top.tcl), the shift session reads the sequential views
# with the clock gates' enable condition taken off their clock arc, in copies made here, so that a held-open
# gate passes the clock.
if {$shift_session} {
  set design $::env(DESIGN)
  set build $::env(BUILD)
  set platform $::env(PLATFORM)
  source flow/config/$design.tcl
  set libraries $platform/lib/NLDM
  source $platform/liberty_suppressions.tcl
  set copies $build/patch_liberty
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
        }
        read_liberty $lib
      }
    }
  }
  read_liberty $libraries/$macro_master.lib
  foreach view [concat [list $partition_libs] $black_box_libs] {
    read_liberty [format $view ff]
  }
} elseif {$step ne "route"} {
  source flow/openroad/load_top.tcl
} else {
  set design $::env(DESIGN)
  set build $::env(BUILD)
  set platform $::env(PLATFORM)
  source flow/config/$design.tcl
}
source flow/openroad/patch_wires.tcl
source flow/openroad/port_skew.tcl
set reports $build/reports
set spef $build/patch_eco.spef

# The ECO's route leaves each net's wire; the nets named by its markers and those within this distance of a
# marker are routed again, so that the router has room to move them apart.
set marker_halo 1.0                     ;# um
# Slew: every cell input pin above this share of the cells' limit gets a stronger driver, where its paths
# have the slack for it. The patch routes only the nets that it changes, so the others keep their slew.
set slew_limit 320.0                    ;# ps, the cells' Liberty default_max_transition
set slew_target 0.92
set slew_slack_least 20.0               ;# ps of setup and of hold at SS through the driver
# Port skew: sign-off holds each port register's clock arrival, midway between early and late, within 5% of
# the period (47.1 ps) of the mean over every register of the clock. A port register beyond the target below
# moves to the leaf nearby whose sinks there arrive nearest the mean.
set skew_clock clk_core
set skew_share 0.05
set skew_target 43.0                    ;# ps from the mean
set leaf_reach 15.0                     ;# um from the register's clock pin to the leaf's nearest sink
set leaf_fanout_most 40
set skew_slack_least 10.0               ;# ps of setup at SS beyond the move, at the register's inputs
# Hold at FF on the changed cells' paths, with placement estimates on the changed nets.
set guard_hold_least 1.0                ;# ps
set routing_passes 16

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# EXTRACTION
if {$step eq "extract"} {
  read_db $build/eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  exit
}

# PARASITICS AND CONSTRAINTS
# Placement estimates come first, so that a net that changes here gets an estimate while every other net
# keeps its extracted values; the SDC picks its reference register by clock arrival, so it comes last.
proc timing_setup {odb sdc} {
  global platform clock_wire_layer signal_layers clock_layers spef
  read_db $odb
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# The smallest cell of the same function and threshold with at least three times the drive, or else the
# strongest; the rule of the ECO's slew repair.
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
  set sizes [lsort -integer -index 0 $sizes]
  foreach entry $sizes {
    if {[lindex $entry 0] >= 3 * $size} {
      return [lindex $entry 1]
    }
  }
  return [lindex $sizes end 1]
}

# Cells placed before that keep their width are locked, and the rest legalized.
proc legalize_changed {block changed} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# EDIT
if {$step eq "edit"} {
  timing_setup $build/eco.odb constraints/$design.sdc
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $reports/patch_edit.rpt w]
  set keep {}
  set changed {}
  set resized {}
  # Cells that a guard session found short of hold at FF in an earlier attempt.
  set exclude {}
  if {[file exists $build/patch_exclude.tcl]} {
    source $build/patch_exclude.tcl
  }

  # MARKERS
  set marker_boxes {}
  set markers [read_markers $reports/eco_drc.rpt]
  set net_names [db_net_names $block]
  foreach marker $markers {
    lassign $marker type layer sources box
    lappend marker_boxes $box
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS VDDA}} {
        if {![dict exists $net_names [plain_name $name]]} {
          error "the marker $type on $layer names the net $name, which is not in the database"
        }
        dict set keep [dict get $net_names [plain_name $name]] "named by the marker $type on $layer"
      }
    }
  }
  dict for {name _} [nets_near $block $marker_boxes [expr {round($marker_halo * $dbu)}]] {
    if {![dict exists $keep $name]} {
      dict set keep $name "within $marker_halo um of a marker"
    }
  }
  puts $report "markers of the ECO's route: [llength $markers]; nets to route for them: [dict size $keep]"

  # SLEW
  set slew_before [sta::max_slew_violation_count]
  set target [expr {$slew_target * $slew_limit}]
  set_max_transition $target [current_design]
  set violators $reports/patch_slew.rpt
  report_check_types -max_slew -violators > $violators
  set pins {}
  set file [open $violators]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin limit slack]} {
      dict set pins $pin [expr {$target - $slack}]
    }
  }
  close $file
  set_max_transition $slew_limit [current_design]
  if {[dict size $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    error "slew violations at the target, but none read from $violators"
  }
  puts $report [format "pins above %.0f ps at SS: %d; over the limit of %.0f ps: %d" $target [dict size $pins] \
    $slew_limit $slew_before]
  set drivers {}
  dict for {name slew} $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      puts $report "  $name: a port, left"
      continue
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "SIGNAL"} {
      puts $report "  $name: on the [$net getSigType] net [$net getName], left"
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      puts $report "  $name: [$net getName] is driven by a port, left"
      continue
    }
    set master [[$driver getMaster] getName]
    set stronger [expr {[[$driver getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master] ? "" \
                          : [stronger_cell $master]}]
    if {$stronger eq ""} {
      puts $report "  $name: [$driver getName] $master has no stronger cell here, left"
      continue
    }
    dict set drivers [$driver getName] [list $master $stronger $name $slew]
  }
  dict for {inst_name entry} $drivers {
    lassign $entry master stronger name slew
    if {[dict exists $exclude $inst_name]} {
      puts $report "  $name: $inst_name left, short of hold at FF in [dict get $exclude $inst_name] with a stronger cell"
      continue
    }
    set setup [worst_pin_slack $inst_name max output]
    set hold [worst_pin_slack $inst_name min output]
    if {$setup < $slew_slack_least || $hold < $slew_slack_least} {
      puts $report [format "  %s: %s %s has %.1f ps of setup and %.1f ps of hold at SS, left" $name $inst_name \
        $master $setup $hold]
      continue
    }
    replace_cell $inst_name $stronger
    dict set changed $inst_name "$master -> $stronger for $name at [format %.1f $slew] ps"
    dict set resized $inst_name 1
    foreach iterm [[$block findInst $inst_name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set keep [$net getName] "on the resized cell $inst_name"
      }
    }
    puts $report [format "  %s: %s %s -> %s (%.1f ps; setup %.1f ps, hold %.1f ps at SS)" $name $inst_name $master \
      $stronger $slew $setup $hold]
  }

  # PORT SKEW
  foreach move [move_port_registers $block $report $exclude] {
    lassign $move inst_name old_leaf new_leaf
    dict set keep $old_leaf "the clock pin of $inst_name left it"
    dict set keep $new_leaf "took the clock pin of $inst_name"
    dict set changed $inst_name "clock pin from $old_leaf to $new_leaf"
  }

  # The resized cells are legalized with every other cell locked.
  if {[dict size $resized] > 0} {
    legalize_changed $block $resized
  }
  foreach net_name [dict keys $keep] {
    if {[$block findNet $net_name] eq "NULL"} {
      error "net $net_name to route is not in the database"
    }
  }
  puts $report "cells changed: [dict size $changed]"
  dict for {name reason} $changed {
    puts $report "  $name: $reason"
  }
  puts $report "nets to route: [dict size $keep]"
  dict for {name reason} $keep {
    puts $report "  $name: $reason"
  }
  close $report
  set file [open $build/patch_keep_1.tcl w]
  puts $file [list set keep $keep]
  puts $file [list set changed $changed]
  close $file
  write_db $build/patch_edit.odb
  write_def $build/patch_edit.def
  exit
}

# GUARD
# Hold at FF on the paths of the changed cells, with the edited database: the changed nets get placement
# estimates, and a moved clock pin is timed on its new leaf's old parasitics, which leave the pin early.
if {$step in {guard_func guard_shift}} {
  timing_setup $build/patch_edit.odb [expr {$shift_session ? "constraints/${design}_shift.sdc" : "constraints/$design.sdc"}]
  source $build/patch_keep_1.tcl
  set file [open $reports/patch_$step.rpt w]
  set worst 1e9
  set short {}
  dict for {inst_name reason} $changed {
    set slack [expr {min([worst_pin_slack $inst_name min output], [worst_pin_slack $inst_name min input])}]
    puts $file [format "%s: hold at FF %.2f ps (%s)" $inst_name $slack $reason]
    set worst [expr {min($worst, $slack)}]
    if {$slack < $guard_hold_least} {
      lappend short $inst_name
    }
  }
  puts $file [format "worst hold on the changed cells' pins at FF, %s: %s" [string range $step 6 end] \
    [expr {[dict size $changed] ? [format "%.2f ps" $worst] : "no cell changed"}]]
  puts $file [format "hold WNS at FF, %s: %.2f ps" [string range $step 6 end] [expr {1e12 * [sta::worst_slack_cmd min]}]]
  close $file
  if {$worst < $guard_hold_least} {
    # The cells short of hold are listed, one a line, for the next edit to leave out.
    set out [open $build/patch_exclude.tcl a]
    foreach inst_name $short {
      puts $out [list dict set exclude $inst_name [string range $step 6 end]]
    }
    close $out
    error "[llength $short] changed cells leave as little as [format %.2f $worst] ps of hold at FF\
 ([string range $step 6 end]), see $reports/patch_$step.rpt"
  }
  exit
}

set round $::env(PATCH_ROUND)
source $build/patch_keep_$round.tcl

# ROUTE
# The route reads the edited database from its DEF: routed from the database, the detailed router stops in
# its last step, writing pin access points for the held nets. Every other net's wire is held as special
# wiring; global routing then routes the listed nets alone, and the detailed router routes them around the
# held wires.
if {$step eq "route"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
  }
  read_lef $partition_lef
  read_lef $pll_lef
  read_def $build/patch_edit.def
  set block [ord::get_db_block]
  lassign [hold_other_nets $block $keep] held shapes
  puts "nets held: $held with $shapes shapes; nets to route: [dict size $keep]"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -congestion_iterations 30 -allow_congestion
  detailed_route -output_drc $reports/patch_route_${round}_drc.rpt -droute_end_iter $routing_passes -verbose 1
  dump_wires $block $keep $build/patch_wires_$round.tcl
  exit
}

# SPLICE
if {$step eq "splice"} {
  read_db $build/patch_edit.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source $build/patch_wires_$round.tcl
  set spliced [splice_wires $block $patch_wires]
  set file [open $reports/patch_round_$round.rpt w]
  puts $file "round $round: nets routed $spliced"

  # Every terminal of a routed net touches its wire.
  set opens [open_terminals $block [dict keys $keep]]
  if {[llength $opens] > 0} {
    close $file
    error "[llength $opens] terminals touch no wire of their net after the patch, the first [lrange $opens 0 4]"
  }

  # Nothing below M7 may cross a partition or the PLL, apart from the access to their pins at the edge.
  set crossings [macro_crossings $block [dict keys $keep] {M1 M2 M3 M4 M5 M6} [expr {round(0.4 * $dbu)}]]
  if {$crossings > 0} {
    close $file
    error "$crossings wire shapes below M7 cross a macro after the patch"
  }

  if {[check_antennas -report_file $reports/patch_antennas_$round.rpt] > 0} {
    close $file
    error "antenna violations after the patch, see $reports/patch_antennas_$round.rpt"
  }

  # The router's checker on the routed nets' boxes and the changed cells; the judge session compares its
  # markers with the ECO's database.
  set boxes [patch_boxes $block [dict keys $keep] [dict keys $changed] [expr {round(2.0 * $dbu)}]]
  set found [check_boxes $block $boxes $reports/patch_check_$round]
  puts $file "markers of the router's checker in [llength $boxes] boxes: [llength $found]"
  close $file
  set out [open $build/patch_check_$round.tcl w]
  puts $out [list set boxes $boxes]
  puts $out [list set found $found]
  close $out
  write_db $build/patch_round_$round.odb
  exit
}

# JUDGE
# The checker also finds markers where the router left the layout clean, so the same boxes are checked on
# the ECO's database. A marker of the patched database is the patch's own where it names a routed net or a
# changed cell and the ECO's database has no marker of the same rule and layer overlapping it. The nets held
# beside the patch's own markers are routed too in the next round.
if {$step eq "judge"} {
  read_db $build/eco.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source $build/patch_check_$round.tcl
  set before [check_boxes $block $boxes $reports/patch_baseline_$round]
  set file [open $reports/patch_round_$round.rpt a]
  puts $file "markers of the router's checker in the same boxes of the ECO's database: [llength $before]"
  set next $keep
  set net_names [db_net_names $block]
  set kept {}
  foreach name [dict keys $keep] {
    dict set kept [plain_name $name] 1
  }
  set cells {}
  foreach name [dict keys $changed] {
    dict set cells [plain_name $name] 1
  }
  set own [own_markers $found $before $kept $cells]
  foreach marker $own {
    lassign $marker type layer sources box
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS VDDA}} {
        if {![dict exists $net_names [plain_name $name]]} {
          error "a marker names the net $name, which is not in the database"
        }
        set name [dict get $net_names [plain_name $name]]
        if {![dict exists $next $name]} {
          dict set next $name "held beside a marker of round $round"
        }
      }
    }
    dict for {name _} [nets_near $block [list $box] [expr {round($marker_halo * $dbu)}]] {
      if {![dict exists $next $name]} {
        dict set next $name "within $marker_halo um of a marker of round $round"
      }
    }
  }
  puts $file "new markers: [llength $own]"
  foreach marker $own {
    lassign $marker type layer sources box
    puts $file [format "  %s on %s: %s at (%.3f, %.3f)" $type $layer $sources [um [lindex $box 0]] [um [lindex $box 1]]]
  }
  puts $file "nets for the next round: [dict size $next]"
  close $file
  set out [open $build/patch_keep_[expr {$round + 1}].tcl w]
  puts $out [list set keep $next]
  puts $out [list set changed $changed]
  close $out
  exit
}

error "unknown PATCH_STEP $step"
