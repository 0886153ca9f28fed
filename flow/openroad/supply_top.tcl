# Sourced by the finish stage on the routed top.
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# PARTITION LINES ON M7
# Sign-off's IR check draws each partition's current along the partition's vertical centre line, on its
# M6 supply pins, and with only the core's M7 pair on that line it read 2.01% (VDD) and 1.58% (VSS)
# against 1.5% (top_route_6). The rest of the drop lay in the M6 run from the line to the pair and in
# the pair's few vias. Each partition gets M7 straps of its own on the line: a narrow VDD strap on the
# line itself, between the straps of the core's pair, and one strap of each net 0.3 um beyond the pair
# on either side.
# They go in after routing. The placer reads M7, and built into the grid before placement they moved
# the placement and the whole flow after it (top_route_6, its first trial). The top's signals cross the
# partitions on M7 only near the spine, so the band is checked free of signal wires first.
set partition [[ord::get_db] findMaster $partition_master]
set centre [expr {[$partition getWidth] / 2.0 / $dbu}]
set straps {
  VDD  0.0   0.288
  VSS -1.516 0.544
  VDD  1.516 0.544
  VDD -2.36  0.544
  VSS  2.36  0.544
}
set band_half [expr {round(3.0 * $dbu)}]

set lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend lines [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax] [$inst getName]]
  }
}

set crossing 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$path_shape cget -layer] getName] ne "M7"} {
        continue
      }
      foreach line $lines {
        lassign $line x y_low y_high
        if {[$shape xMax] > $x - $band_half && [$shape xMin] < $x + $band_half &&
            [$shape yMax] > $y_low && [$shape yMin] < $y_high} {
          incr crossing
          puts "signal wire on M7 in a partition line's band: [$net getName]"
        }
      }
    }
  }
}
if {$crossing} {
  error "$crossing signal wires on M7 within 3 um of a partition's centre line"
}

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA
define_pdn_grid -name partition_lines -voltage_domains CORE -macro -cells $partition_master \
  -grid_over_boundary -halo {0 0 0 0}
foreach {net shift width} $straps {
  add_pdn_stripe -grid partition_lines -layer M7 -nets $net -width $width -pitch 10.8 -number_of_straps 1 \
    -offset [expr {$centre + $shift}]
}
add_pdn_connect -grid partition_lines -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid partition_lines -layers {M7 M8} -cut_pitch $v7_cut_pitch
pdngen

# pdngen leaves out a strap that it cannot fit without a word, so each must stand over at least 90% of
# its partition's height.
set added 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      foreach line $lines {
        lassign $line x y_low y_high
        foreach {strap_net shift width} $straps {
          if {$strap_net eq $net && abs(([$box xMin] + [$box xMax]) / 2 - round($x + $shift * $dbu)) <= 1 &&
              [$box xMax] - [$box xMin] == round($width * $dbu) &&
              [$box yMin] >= $y_low && [$box yMax] <= $y_high &&
              [$box yMax] - [$box yMin] >= 0.9 * ($y_high - $y_low)} {
            incr added
          }
        }
      }
    }
  }
}
set expected [expr {[llength $straps] / 3 * [llength $lines]}]
puts "partition straps on M7: $added of $expected"
if {$added != $expected} {
  error "partition straps on M7: $added of $expected in place"
}

# VDDA STRAP ENDS
# The VDDA strap on M8 ends at the outer edges of the PLL's outer M7 straps, and the M8 of the via
# arrays there reaches past its ends: the deck flagged two minimum-length edges at the west end
# (top_route_6). Each end is carried on by half the strap's width past the arrays.
set vdda [$block findNet VDDA]
set strap_box ""
set via_half 0
foreach swire [$vdda getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M7"} {
        foreach via_box [$via getBoxes] {
          if {[[$via_box getTechLayer] getName] eq "M8"} {
            set via_half [expr {max($via_half, ([$via_box xMax] - [$via_box xMin]) / 2)}]
          }
        }
      }
    } elseif {[[$box getTechLayer] getName] eq "M8"} {
      set strap_box $box
      set strap_swire $swire
    }
  }
}
if {$strap_box eq "" || $via_half == 0} {
  error "no VDDA strap on M8 or no via array on it"
}
set strap_half [expr {([$strap_box yMax] - [$strap_box yMin]) / 2}]
set outer_x {}
foreach swire [$vdda getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M7"} {
      lappend outer_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set west [expr {[tcl::mathfunc::min {*}$outer_x] - $via_half - $strap_half}]
set east [expr {[tcl::mathfunc::max {*}$outer_x] + $via_half + $strap_half}]
set m8 [$tech findLayer M8]
if {$west < [$strap_box xMin]} {
  odb::dbSBox_create $strap_swire $m8 $west [$strap_box yMin] [$strap_box xMin] [$strap_box yMax] STRIPE
}
if {$east > [$strap_box xMax]} {
  odb::dbSBox_create $strap_swire $m8 [$strap_box xMax] [$strap_box yMin] $east [$strap_box yMax] STRIPE
}
puts "VDDA strap on M8 from [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um"

foreach net {VDD VSS VDDA} {
  if {![check_power_grid -net $net -error_file $build/reports/supply_$net.rpt]} {
    error "power grid check failed on $net"
  }
}
