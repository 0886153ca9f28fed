source flow/openroad/load_top.tcl
read_db $build/floorplan.odb

# SUPPLIES
# VDDA reaches only the PLL, whose ground is the common VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern "^$pll_instance\$" -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# M7 OFFSET
# The IR-drop check draws each partition's current along the partition's vertical centre line, on its
# M6 supply pins, and the M6 run from there to the nearest M7 strap of each net carries all of it. The
# M7 pairs are shifted so that the line falls midway between the two straps of a pair (top_route_5).
# The east partitions, 21.01 pitches away, come out 0.1 um off the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [[$block getCoreArea] xMin]
set m7_width 0.544                      ;# um
set m7_spacing 0.8                      ;# um
set m7_pitch 10.8                       ;# um
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set west_centre [tcl::mathfunc::min {*}$centres]
set pair_middle [expr {round(($m7_width + $m7_spacing) / 2 * $dbu)}]
set m7_offset [expr {(($west_centre - $core_lx - $pair_middle) % round($m7_pitch * $dbu)) / double($dbu)}]
puts "M7 straps offset $m7_offset um"

# M9 OFFSET
# Sign-off's IR check draws each partition's current along the partition's vertical centre line, so the
# M9 pairs, which carry the bumps, are shifted until the west partitions' line falls midway between the
# two straps of a pair. The east line, 15.13 pitches away, comes out within 2 um of a pair's middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [[$block getCoreArea] xMin]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set west_centre [tcl::mathfunc::min {*}$centres]
set m9_offset [expr {fmod($west_centre - $core_lx / double($dbu) - $mesh_width, $mesh_pitch)}]
puts "M9 straps offset $m9_offset um"

# CORE GRID
# Rails and M5 and M6 straps serve the top's own rows. The partitions and the PLL block M1 to M6, so
# those straps stop at their edges. M7 crosses everything and meets the partitions' M6 supply pins.
# M8 and M9 form the mesh that the bumps feed, and M9 carries the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -nets {VDD VSS} -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -nets {VDD VSS} -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -nets {VDD VSS} -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
  -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width $mesh_width -spacing $mesh_width \
  -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width $mesh_width -spacing $mesh_width \
  -pitch $mesh_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the deck's cut spacing, so the cuts are spread to its pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $partition_halo_x $partition_halo_y $partition_halo_x $partition_halo_y] -grid_over_boundary
set partition [[ord::get_db] findMaster $partition_master]

# M8 over the supply pin pairs
# One M8 pair lies over each pair of M6 supply pins, so the current rises almost where it enters. M8
# carries no signals, so the straps are as wide as the spacing rule allows.
foreach net {VDD VSS} {
  set lowest($net) [$partition getHeight]
  foreach mpin [[$partition findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        set lowest($net) [expr {min($lowest($net), ([$box yMin] + [$box yMax]) / 2)}]
      }
    }
  }
}
set m8_width 1.7                        ;# um
set m8_spacing 1.0                      ;# um, the rule for M8 wider than 1 um
set m8_offset [expr {($lowest(VDD) + $lowest(VSS)) / 2.0 / $dbu - ($m8_width + $m8_spacing) / 2}]
set m8_nets [expr {$lowest(VSS) < $lowest(VDD) ? {VSS VDD} : {VDD VSS}}]
add_pdn_stripe -grid partitions -layer M8 -nets $m8_nets -width $m8_width -spacing $m8_spacing -pitch 5.4 \
  -offset $m8_offset

add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch $v8_cut_pitch

# PLL
# Over the PLL the core mesh keeps M8 and M9, where the PLL's ground joins it from the M7 straps of the
# PLL's own grid. Those straps also collect VDDA from the PLL's M6 pins. A grid of the PLL's own on M8
# or M9 would cut the core mesh there and leave the PLL's ground apart.
define_pdn_grid -name pll -voltage_domains CORE -macro -cells $pll_master -grid_over_boundary \
  -halo {0 0 0 0}
add_pdn_stripe -grid pll -layer M7 -nets {VDDA VSS} -width 0.544 -spacing 0.8 -pitch 4.0 -offset 1.0
add_pdn_connect -grid pll -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch $v7_cut_pitch

pdngen

# VDDA FEED
# VDDA is fed from M9 right above the PLL. Its M8 strap takes the widest free band between the core's
# M8 straps and crosses every VDDA strap on M7, and its M9 straps stand in the free columns between the
# core's M9 straps and carry the VDDA pins. The vias are copies of pdngen's own arrays for the same
# crossings of the core mesh, so they keep the deck's cut pitch.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pll_box [[$block findInst $pll_instance] getBBox]
set strap [expr {round($mesh_width * [$block getDbUnitsPerMicron])}]

proc supply_shapes {block nets layer_name} {
  set found {}
  foreach name $nets {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend found $box
        }
      }
    }
  }
  return $found
}

proc free_spans {low high taken} {
  set spans {}
  set start $low
  foreach span [lsort -integer -index 0 $taken] {
    lassign $span from to
    if {$from > $start} {
      lappend spans [list $start [expr {min($from, $high)}]]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

proc via_template {block bottom_layer} {
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" &&
            [[[$box getBlockVia] getBottomLayer] getName] eq $bottom_layer} {
          return [$box getBlockVia]
        }
      }
    }
  }
  error "no $bottom_layer via to copy"
}

set m8_taken {}
foreach box [supply_shapes $block {VDD VSS} M8] {
  if {[$box xMin] < [$pll_box xMax] && [$box xMax] > [$pll_box xMin]} {
    lappend m8_taken [list [expr {[$box yMin] - $strap}] [expr {[$box yMax] + $strap}]]
  }
}
set best {0 0}
foreach span [free_spans [$pll_box yMin] [$pll_box yMax] $m8_taken] {
  if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
    set best $span
  }
}
if {[lindex $best 1] - [lindex $best 0] < $strap} {
  error "no room for a VDDA strap on M8 over the PLL"
}
set m8_y [expr {([lindex $best 0] + [lindex $best 1]) / 2}]

set m7_x {}
foreach box [supply_shapes $block VDDA M7] {
  lappend m7_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set m7_half [expr {([$box xMax] - [$box xMin]) / 2}]
}
set m7_x [lsort -integer $m7_x]

set m9_taken {}
foreach box [supply_shapes $block {VDD VSS} M9] {
  if {[$box yMin] < [$pll_box yMax] && [$box yMax] > [$pll_box yMin]} {
    lappend m9_taken [list [expr {[$box xMin] - $strap}] [expr {[$box xMax] + $strap}]]
  }
}
set m9_x {}
foreach span [free_spans [$pll_box xMin] [$pll_box xMax] $m9_taken] {
  if {[lindex $span 1] - [lindex $span 0] >= $strap} {
    lappend m9_x [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
  }
}
if {![llength $m9_x]} {
  error "no room for a VDDA strap on M9 over the PLL"
}

set vdda [$block findNet VDDA]
set swire [odb::dbSWire_create $vdda ROUTED]
set half [expr {$strap / 2}]
odb::dbSBox_create $swire [$tech findLayer M8] [expr {[lindex $m7_x 0] - $m7_half}] [expr {$m8_y - $half}] \
  [expr {[lindex $m7_x end] + $m7_half}] [expr {$m8_y + $half}] STRIPE
set via7 [via_template $block M7]
foreach x $m7_x {
  odb::dbSBox_create $swire $via7 $x $m8_y STRIPE
}
set via8 [via_template $block M8]
set bterm [odb::dbBTerm_create $vdda VDDA]
$bterm setSigType POWER
$bterm setIoType INOUT
foreach x $m9_x {
  set x0 [expr {$x - $half}]
  set x1 [expr {$x + $half}]
  odb::dbSBox_create $swire [$tech findLayer M9] $x0 [$pll_box yMin] $x1 [$pll_box yMax] STRIPE
  odb::dbSBox_create $swire $via8 $x $m8_y STRIPE
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer M9] $x0 [$pll_box yMin] $x1 [$pll_box yMax]
  $bpin setPlacementStatus FIRM
}
set dbu [$block getDbUnitsPerMicron]
puts "VDDA: M8 strap at y [expr {$m8_y / double($dbu)}] um, M9 straps at x [lmap x $m9_x {expr {$x / double($dbu)}}] um"

# CHECKS
foreach net {VDD VSS VDDA} {
  if {![check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt]} {
    error "power grid check failed on $net"
  }
}

write_db $build/pdn.odb
