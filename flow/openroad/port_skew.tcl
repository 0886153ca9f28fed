# Port registers and their clock arrivals, for the port skew that sign-off holds: each register on a port
# path, clocked midway between early and late, within 5% of the period (47.1 ps) of the mean arrival over
# every register of the clock. Shared by the ECOs of the top (flow/openroad/eco_top.tcl) and of the partition
# (flow/openroad/eco.tcl), which move such registers before their route.
#
# The caller sets: skew_config (the level's sign-off configuration), skew_clock, skew_share (of the period),
# skew_target (ps from the mean beyond which a register moves), leaf_reach (um from its clock pin to the new
# leaf's nearest sink), leaf_fanout_most (sinks a leaf may have already) and skew_slack_least (ps of setup at
# SS left at the register's inputs).

# Each register's clock arrival at its active edge, midway between early and late, in ps: {pin ps}.
proc clock_latencies {clock} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    dict set found $pin [expr {[lindex $corners 1] * 1e12}]
  }
  return $found
}

# The registers that sign-off lists as clocked apart from the mean, from its configuration; a configuration
# with no such entry lists none.
proc offset_patterns {} {
  global skew_config
  set file [open $skew_config]
  set text [read $file]
  close $file
  set patterns {}
  if {[string first {[[timing.offset]]} $text] < 0} {
    return {}
  }
  foreach block [lrange [split [string map {"\[\[timing.offset\]\]" \x01} $text] \x01] 1 end] {
    if {![regexp {(?n)^name = \[([^\]]*)\]} $block -> names]} {
      error "a timing.offset entry of $skew_config has no name list"
    }
    foreach name [split $names ,] {
      lappend patterns [string trim $name " \""]
    }
  }
  if {[llength $patterns] == 0} {
    error "no timing.offset entry read from $skew_config"
  }
  return $patterns
}

# A register is a port register where a timed path runs from an input port to it, or from it to an output.
# Asked register by register, each question is a search of the whole top (25 s at placement), and the top
# has over a thousand registers beyond the target from the mean, so the sets come first: {instance 1} of
# the instances that a timed path reaches from an input port, found in one search, and of the registers
# that drive an output port through combinational cells alone, found on the netlist, whose paths are then
# asked one register at a time.
proc port_register_sets {block} {
  set most 1000000
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count $most \
               -endpoint_path_count 1]
  if {[llength $paths] >= $most} {
    error "the search from the input ports stopped at $most paths"
  }
  set from_inputs {}
  foreach path $paths {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$cell eq ""} {
      continue
    }
    dict set from_inputs [get_full_name $cell] 1
  }
  set to_outputs {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      lappend queue [$bterm getNet]
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        dict set to_outputs [$inst getName] 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [list $from_inputs $to_outputs]
}

proc is_port_register {inst_name sets} {
  lassign $sets from_inputs to_outputs
  set plain [string map {\\ {}} $inst_name]
  if {[dict exists $from_inputs $plain] || [dict exists $from_inputs $inst_name]} {
    return 1
  }
  if {![dict exists $to_outputs $inst_name]} {
    return 0
  }
  foreach pin [get_pins -quiet ${inst_name}/*] {
    if {[get_property $pin direction] eq "output"
        && [llength [find_timing_paths -through $pin -to [all_outputs] -path_delay max]] > 0} {
      return 1
    }
  }
  return 0
}

# The first cell up a clock net's tree that is neither buffer nor inverter, or the port, with the number of
# inverters passed: two leaves with the same source carry the same clock, gated alike.
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list port:[lmap bterm [$net getBTerms] {$bterm getName}] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
    } elseif {[string match INV* $master]} {
      incr inversions
    } else {
      return [list [$inst getName] $inversions]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [list [$inst getName] $inversions]
    }
    set net $input
  }
  error "the clock tree above [$net getName] is deeper than 100 cells"
}

# A pin's worst slack in the session's time unit, ps.
proc pin_slack {pin side} {
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}

proc worst_pin_slack {inst_name side direction} {
  set worst 1e9
  foreach pin [get_pins -quiet ${inst_name}/*] {
    if {[get_property $pin direction] eq $direction} {
      set worst [expr {min($worst, [pin_slack $pin $side])}]
    }
  }
  return $worst
}

# Each port register beyond skew_target from the mean, and not listed as clocked apart, moves its clock
# pin to a leaf of the same clock source within leaf_reach whose nearest sinks bring it 4 ps inside the
# target: of those whose change of arrival leaves its inputs skew_slack_least of setup, the nearest the mean. Registers
# named in exclude and the synchronizers' stages stay. Each finding goes to the open file report; returns {instance old_leaf new_leaf}
# for each move.
proc move_port_registers {block report exclude} {
  global skew_clock skew_share skew_target leaf_reach leaf_fanout_most skew_slack_least
  set dbu [$block getDbUnitsPerMicron]
  set moves {}
  # A synchronizer's stages keep their leaf, so that they stay clocked together and no hold buffer comes
  # between them: the first trial on the top would have moved a reset synchronizer's first stage.
  set synchronizers {*sync.*}
  set period [get_property [get_clocks $skew_clock] period]
  set bar [expr {max($skew_share * $period, 30.0)}]
  set latencies [clock_latencies $skew_clock]
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  set offsets [offset_patterns]
  set sets [port_register_sets $block]
  puts $report [format "port registers' candidates: %d reached from inputs, %d driving outputs" \
    [dict size [lindex $sets 0]] [dict size [lindex $sets 1]]]
  puts $report [format "%s at SS: mean register arrival %.1f ps over %d registers; port skew limit %.1f ps,\
 target %.1f ps" $skew_clock $mean [dict size $latencies] $bar $skew_target]
  # Leaves: the clock nets driven by a buffer, with their sinks' arrivals and places.
  set leaves {}
  dict for {pin latency} $latencies {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict lappend leaves [$net getName] [list $latency [$iterm getBBox]]
  }
  dict for {pin latency} $latencies {
    set off [expr {$latency - $mean}]
    if {abs($off) <= $skew_target} {
      continue
    }
    set inst_name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    set listed 0
    foreach pattern [concat $offsets $synchronizers] {
      if {[string match $pattern [string map {\\ {}} $inst_name]]} {
        set listed 1
      }
    }
    if {$listed || [[[$block findInst $inst_name] getMaster] isBlock] || ![is_port_register $inst_name $sets]} {
      continue
    }
    if {[dict exists $exclude $inst_name]} {
      puts $report [format "  %s at %.1f ps from the mean: left, short of hold at FF in %s when moved" $inst_name \
        $off [dict get $exclude $inst_name]]
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set own [$iterm getNet]
    set own_source [clock_source $own]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    # Each leaf of the same source within reach that would bring the register 4 ps inside the target, with
    # the arrival of its sinks nearby; the nearest to the mean whose change of arrival leaves the register's
    # inputs skew_slack_least of setup at SS is taken, so that a register short of setup for the leaf nearest
    # the mean may still take one nearer its own arrival.
    set candidates {}
    dict for {leaf sinks} $leaves {
      set net [$block findNet $leaf]
      if {$net eq $own || [llength $sinks] >= $leaf_fanout_most} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [[$other getInst] getMaster]
        }
      }
      if {$driver eq "" || ![string match BUF* [$driver getName]] || [clock_source $net] ne $own_source} {
        continue
      }
      # The arrival of the leaf's sinks within reach, nearest first.
      set near {}
      foreach sink $sinks {
        lassign $sink sink_latency sink_box
        set distance [expr {(abs(([$sink_box xMin] + [$sink_box xMax]) / 2 - $x)
                              + abs(([$sink_box yMin] + [$sink_box yMax]) / 2 - $y)) / double($dbu)}]
        if {$distance <= $leaf_reach} {
          lappend near [list $distance $sink_latency]
        }
      }
      if {[llength $near] == 0} {
        continue
      }
      set near [lrange [lsort -real -index 0 $near] 0 2]
      set estimate [expr {[tcl::mathop::+ {*}[lmap entry $near {lindex $entry 1}]] / [llength $near]}]
      if {abs($estimate - $mean) <= $skew_target - 4.0} {
        lappend candidates [list [expr {abs($estimate - $mean)}] $estimate $net]
      }
    }
    if {[llength $candidates] == 0} {
      puts $report [format "  %s at %.1f ps from the mean: no leaf within %.0f um brings it under %.1f ps, left" \
        $inst_name $off $leaf_reach [expr {$skew_target - 4.0}]]
      continue
    }
    # The move takes setup from the register's inputs at SS by the change of arrival.
    set setup [worst_pin_slack $inst_name max input]
    set best ""
    set least_shift ""
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate candidate_off estimate net
      set shift [expr {$estimate - $latency}]
      if {$least_shift eq "" || abs($shift) < abs($least_shift)} {
        set least_shift $shift
      }
      if {$setup + min(0.0, $shift) >= $skew_slack_least} {
        set best $net
        set best_estimate $estimate
        break
      }
    }
    if {$best eq ""} {
      puts $report [format "  %s at %.1f ps from the mean: %.1f ps of setup at its inputs, too little for the\
 smallest move of %.1f ps among %d leaves, left" $inst_name $off $setup $least_shift [llength $candidates]]
      continue
    }
    $iterm disconnect
    $iterm connect $best
    # The leaf counts the moved sink, so that it takes at most leaf_fanout_most.
    dict lappend leaves [$best getName] [list $best_estimate $box]
    lappend moves [list $inst_name [$own getName] [$best getName]]
    puts $report [format "  %s at %.1f ps from the mean: clock pin from %s to %s, whose sinks nearby arrive %.1f ps\
 from the mean (setup %.1f ps at its inputs)" $inst_name $off [$own getName] [$best getName] \
      [expr {$best_estimate - $mean}] $setup]
  }
  return $moves
}
