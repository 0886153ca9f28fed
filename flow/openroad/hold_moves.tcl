# PLACEMENT MOVES
# Moves that the clock tree and routing stages make on the placement; the caller legalizes.

# HOLD BUFFERS OUT OF THE STRIP
# Hold repair puts its delay cells beside the driver. On the hops from the pin registers to the spine
# stages that is the strip below the spine, which the pin registers and the input buffers already crowd
# (top_route_3), while the spine's middle is nearly empty. A chain of delay cells, with the buffers and
# inverters after it, that lies in the strip and ends at a register above it moves to the height of that
# register, most of the way towards the spine's middle. The caller legalizes.
# The cells from a delay cell on to the first load that is neither a delay cell, a buffer nor an
# inverter, each driving that one load alone, and that load last.
proc chain {inst} {
  set cells {}
  while {1} {
    lappend cells $inst
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![regexp {^(HB|BUF|INV)} [[$inst getMaster] getName]]} {
      return [concat $cells [list $load]]
    }
  }
}

proc lift_hold_buffers {} {
  global partition_master
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set strip_top [$core yMax]
  set spine_lx [$core xMin]
  set spine_ux [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set box [$inst getBBox]
    set strip_top [expr {min($strip_top, [$box yMin])}]
    if {[$box xMax] <= $core_middle} {
      set spine_lx [expr {max($spine_lx, [$box xMax])}]
    } else {
      set spine_ux [expr {min($spine_ux, [$box xMin])}]
    }
  }
  set spine_middle [expr {($spine_lx + $spine_ux) / 2}]
  set pull 0.6                          ;# share of the way from the sink towards the spine's middle

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $strip_top} {
      continue
    }
    set cells [chain $inst]
    if {![llength $cells]} {
      continue
    }
    lassign [[lindex $cells end] getAvgXY] found sink_x sink_y
    if {!$found || $sink_y < $strip_top} {
      continue
    }
    # The chain's cells stand spaced along the way from that point back to the sink, the last one
    # nearest it. Stacked at the one point, the last cell drove the whole way back to the register:
    # 108 pins over the slew limit at SS, up to 677 ps (top_route_6).
    set count [expr {[llength $cells] - 1}]
    set index 0
    foreach cell [lrange $cells 0 end-1] {
      lassign [$cell getLocation] x y
      if {$y < $strip_top} {
        set share [expr {$pull * double($count - $index) / ($count + 1)}]
        $cell setLocation [expr {round($sink_x + $share * ($spine_middle - $sink_x))}] $sink_y
        incr moved
      }
      incr index
    }
  }
  puts "cells of hold chains lifted out of the strip: $moved"
}

# ROOM BESIDE THE PARTITION PINS
# The placer packs the spine stages against each partition's pin edge: in top_route_6 the first 6 um
# beside the halo stood 93% to 100% full of cells and the next 6 um under 15%, and the detailed router
# left its 318 markers in that column beside the south-west partition. In each row beside a pin edge the
# cells whose middle lies within spread_reach of the halo are spread away from the edge, keeping their
# order, until no run of them from the halo outwards fills more than spread_density of its span. A row
# that asks for less than spread_slack is left as it is, so the step can run again after more cells
# come in. The caller
# legalizes.
proc spread_pin_edges {} {
  global partition_master partition_halo_x
  set spread_reach 10.0                 ;# um from the halo
  set spread_density 0.6
  set spread_run 3.0                    ;# um
  set spread_slack 1.15                 ;# a row that asks for less is left as it is
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set halo [expr {round($partition_halo_x * $dbu)}]
  set reach [expr {round($spread_reach * $dbu)}]
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set box [$inst getBBox]
    # The pins face the spine: the east edge of a partition west of the middle, else the west edge.
    if {[$box xMax] <= $core_middle} {
      lappend bands [list [expr {[$box xMax] + $halo}] 1 [$box yMin] [$box yMax]]
    } else {
      lappend bands [list [expr {[$box xMin] - $halo}] -1 [$box yMin] [$box yMax]]
    }
  }
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach band $bands {
      lassign $band edge side y_low y_high
      set offset [expr {$side * ($middle - $edge)}]
      if {$offset >= 0 && $offset < $reach && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
        dict lappend rows [list $edge $side [$box yMin]] [list $offset $inst]
      }
    }
  }
  # The scale is the largest that any run of cells from the halo outwards asks for, over runs that
  # reach at least spread_run, so that a lone cell at the halo does not spread its row.
  set run [expr {round($spread_run * $dbu)}]
  set moved 0
  dict for {key cells} $rows {
    lassign $key edge side
    set cells [lsort -integer -index 0 $cells]
    set width 0
    set scale 1.0
    foreach cell $cells {
      lassign $cell offset inst
      set cell_width [[$inst getMaster] getWidth]
      incr width $cell_width
      set end [expr {$offset + $cell_width / 2}]
      if {$end >= $run} {
        set scale [expr {max($scale, $width / $spread_density / $end)}]
      }
    }
    if {$scale <= $spread_slack} {
      continue
    }
    foreach cell $cells {
      lassign $cell offset inst
      lassign [$inst getLocation] x y
      set cell_width [[$inst getMaster] getWidth]
      set middle [expr {$edge + $side * round($offset * $scale)}]
      $inst setLocation [expr {$middle - $cell_width / 2}] $y
      incr moved
    }
  }
  puts "cells spread beside the partition pins: $moved in [dict size $rows] rows"
}
