source flow/openroad/load_top.tcl
read_db $build/place.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set report [open $build/reports/floorplan_check.rpt w]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# SETTINGS
puts $report "setting aspect_ratio $aspect_ratio"
puts $report "setting spine_width $spine_width"
puts $report "setting pll_keepout $pll_keepout"
puts $report "setting pin_layers $pin_layers"
puts $report "setting signal_layers $signal_layers"
puts $report "setting clock_layers $clock_layers"
puts $report "setting scan_chains $scan_chains"
puts $report "setting south_pin_span $south_pin_span"

# OUTLINE
puts $report "die [box_um [$block getDieArea]]"
puts $report "core [box_um [$block getCoreArea]]"

# PARTITIONS AND PLL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] [box_um [$inst getBBox]]"
  }
}

# KEEP-OUT
# Every cell, row and placement blockage that meets the PLL's keep-out is listed by count.
set pll [[$block findInst $pll_instance] getBBox]
set keepout [expr {round($pll_keepout * $dbu)}]
set x0 [expr {[$pll xMin] - $keepout}]
set y0 [expr {[$pll yMin] - $keepout}]
set x1 [expr {[$pll xMax] + $keepout}]
set y1 [expr {[$pll yMax] + $keepout}]
set cells_inside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells_inside [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
set rows_inside 0
foreach row [$block getRows] {
  incr rows_inside [overlaps [$row getBBox] $x0 $y0 $x1 $y1]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $report "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [box_um $box]"
}
puts $report "cells_in_keepout $cells_inside"
puts $report "rows_in_keepout $rows_inside"
puts $report "unplaced_cells $unplaced"

# Supply wires below M7 over the partitions and the PLL, which own M1 to M6 there. A via down to their
# own M6 supply pins is allowed.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set low_wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![overlaps $wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          continue
        }
        if {[$wire isVia]} {
          set via [$wire getTechVia]
          if {$via eq "NULL"} {
            set via [$wire getBlockVia]
          }
          incr low_wires [expr {[[$via getBottomLayer] getRoutingLevel] < 6}]
        } else {
          incr low_wires [expr {[[$wire getTechLayer] getRoutingLevel] < 7}]
        }
      }
    }
  }
  puts $report "supply_below_m7 [$inst getName] $low_wires"
}

# UTILIZATION
# Cell area over the top's own rows, taps left out.
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
puts $report "placed_utilization [format %.4f [expr {$cells / $rows}]]"

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $report "pin [$bterm getName] [[$box getTechLayer] getName] [box_um $box]"
    }
  }
}

# SUPPLY LAYERS
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  puts $report "supply [$net getName] [lsort -dictionary [dict keys $layers]]"
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers to each SI pin in turn, from a flop's QN to
# the next, and across each partition from its scan_in pin to the scan_out pin of the same chain.
proc successors {net} {
  global partition_master
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {$master eq $partition_master && [regexp {^scan_in\[([0-9]+)\]$} $pin -> bit]} {
        lappend found [list partition $inst $bit]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chained {}
set chain 0
while {[set bterm [$block findBTerm "$scan_in_port\[$chain\]"]] ne "NULL"} {
  set net [$bterm getNet]
  set length 0
  set partitions {}
  set end none
  set fault ok
  while {$net ne "NULL"} {
    set next [successors $net]
    if {[llength $next] != 1} {
      set fault "fanout_[llength $next]"
      break
    }
    lassign [lindex $next 0] kind item bit
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "partition"} {
      if {$bit != $chain} {
        set fault "partition_bit_$bit"
        break
      }
      lappend partitions [$item getName]
      set net [[$item findITerm "$scan_out_port\[$chain\]"] getNet]
      continue
    }
    if {[dict exists $chained [$item getName]]} {
      set fault loop
      break
    }
    dict set chained [$item getName] 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    set fault open
  }
  puts $report "chain $chain $length $scan_in_port\[$chain\] $end $fault [join [concat top $partitions] ,]"
  incr chain
}
puts $report "scan_flops $scan_flops"
puts $report "unchained [expr {$scan_flops - [dict size $chained]}]"

puts $report "end"
close $report
