source flow/openroad/load.tcl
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

proc is_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![string match TAPCELL* [$master getName]]}]
}

# The cell area over the rows left after the macros and their halos are cut out.
proc utilization {block} {
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[is_cell $inst]} {
      set master [$inst getMaster]
      set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy]}]
  }
  return [format %.4f [expr {$cells / $rows}]]
}

# SETTINGS
puts $report "setting utilization $core_utilization"
puts $report "setting halo $macro_halo"
puts $report "setting pin_edge $pin_edge"
puts $report "setting pin_layers $pin_layers"
puts $report "setting signal_layers $signal_layers"
puts $report "setting clock_layers $clock_layers"
puts $report "setting supply_pin_layer $supply_pin_layer"
puts $report "setting scan_chains $scan_chains"
puts $report "setting scan_forbidden_last [llength $scan_forbidden_last] $scan_forbidden_last"

# OUTLINE
puts $report "die [box_um [$block getDieArea]]"
puts $report "core [box_um [$block getCoreArea]]"

# UTILIZATION
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/floorplan.odb
puts $report "start_utilization [utilization [[$floorplan_db getChip] getBlock]]"
puts $report "placed_utilization [utilization $block]"

# MACROS AND KEEP-OUTS
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [$inst getOrient] [$inst getPlacementStatus] [box_um $box]"
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc overlaps {box keepouts} {
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}

set rows_inside 0
foreach row [$block getRows] {
  incr rows_inside [overlaps [$row getBBox] $keepouts]
}
set cells_inside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells_inside [overlaps [$inst getBBox] $keepouts]
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
}
puts $report "rows_in_keepout $rows_inside"
puts $report "cells_in_keepout $cells_inside"
puts $report "unplaced_cells $unplaced"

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
      set layer [$wire getTechLayer]
      if {![$wire isVia]} {
        dict set layers [$layer getName] 1
      }
    }
  }
  puts $report "supply [$net getName] [lsort -dictionary [dict keys $layers]]"
  set pin_layers_here {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers_here [[$box getTechLayer] getName] 1
      }
    }
  }
  puts $report "supply_pins [$net getName] [lsort -dictionary [dict keys $pin_layers_here]]"
}

# SCAN CHAINS
# A chain is followed from its scan_in port through buffers to the SI pin of each flop in turn, and
# from the flop's QN to the next SI, until it reaches a scan_out port.
proc successors {net} {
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
      if {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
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
  set end none
  set last none
  set fault ok
  while {$net ne "NULL"} {
    set next [successors $net]
    if {[llength $next] != 1} {
      set fault "fanout_[llength $next]"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $chained [$item getName]]} {
      set fault loop
      break
    }
    dict set chained [$item getName] 1
    incr length
    set last [$item getName]
    set net [[$item findITerm QN] getNet]
  }
  if {$net eq "NULL"} {
    set fault open
  }
  puts $report "chain $chain $length $scan_in_port\[$chain\] $end $fault $last"
  incr chain
}
puts $report "scan_flops $scan_flops"
puts $report "unchained [expr {$scan_flops - [dict size $chained]}]"

puts $report "end"
close $report
