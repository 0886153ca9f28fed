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
    foreach cell [lrange $cells 0 end-1] {
      lassign [$cell getLocation] x y
      if {$y < $strip_top} {
        $cell setLocation [expr {round($sink_x + $pull * ($spine_middle - $sink_x))}] $sink_y
        incr moved
      }
    }
  }
  puts "cells of hold chains lifted out of the strip: $moved"
}
