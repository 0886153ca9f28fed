source flow/openroad/load.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
read_lef $platform/lef/$macro_master.lef
read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
# Synthesis bars DFFHQx4, which has no scan twin, so every flop is a DFFHQN or DFFLQN and is replaced
# by the scan flop of the same drive and edge. The chains are stitched after global placement, so SI
# stays open until then.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $old_master -> edge drive flavour]} {
    continue
  }
  set new_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$new_master eq "NULL"} {
    error "no scan flop for $old_master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

# CORE SIZE
# The free core is the cell area over the target utilization. The macros add their own area and the
# halos that face the core: the halos of a row's bottom edge, of both pin sides of each pair and of
# the row's east end.
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set row_blocked_width [expr {$macros_per_row * $macro_width + ($macros_per_row + 1) * $macro_halo}]
set blocked_area [expr {$macro_rows * $row_blocked_width * ($macro_height + $macro_halo)}]
set core_area [expr {$cell_area / $core_utilization + $blocked_area}]

foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core_width [expr {ceil(sqrt($core_area / $core_aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set margin_x [expr {round($core_margin / $site_width) * $site_width}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
puts [format "cell area %.1f um2, core %.3f x %.3f um" $cell_area $core_width $core_height]

set macro_span [expr {$macros_per_row * $macro_width + $macros_per_row / 2 * $bank_channel}]
if {$macro_span + 4 * $macro_halo > $core_width} {
  error "core too narrow for the macro rows"
}
if {$macro_rows * ($macro_height + $macro_halo) + 10 * $row_height > $core_height} {
  error "core too low for the macro rows"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Two rows of four stand flush with the north and south core edges and with the west edge, so that
# no short row is left outside them. In each row the macros form facing pairs, MY then R0, with the
# pins of both across the bank channel. Pairs stand back to back.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != $macro_rows * $macros_per_row} {
  error "expected [expr {$macro_rows * $macros_per_row}] $macro_master, found [llength $macros]"
}

set core_lx $margin_x
set core_ly $margin_y
set core_uy [expr {$margin_y + $core_height}]

# The macro pins are 24 nm squares on M4, and the router reaches none whose centre is off the M4
# tracks. Each row is moved inward by less than one track pitch to put the pin centres on tracks.
set pin_tracks [$block findTrackGrid [[$db getTech] findLayer M4]]
set track_origin [lindex [$pin_tracks getGridY] 0]
set track_pitch [expr {[lindex [$pin_tracks getGridY] 1] - $track_origin}]
foreach mterm [$macro getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_offset [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    break
  }
}

set position 0
foreach name $macros {
  set row [expr {$position / $macros_per_row}]
  set slot [expr {$position % $macros_per_row}]
  set x [expr {$core_lx + $slot * $macro_width + ($slot + 1) / 2 * $bank_channel}]
  set y [expr {round(($row == 0 ? $core_uy - $macro_height : $core_ly) * $dbu)}]
  set off_track [expr {($y + $pin_offset - $track_origin) % $track_pitch}]
  set y [expr {$row == 0 ? $y - $off_track : $y + ($track_pitch - $off_track) % $track_pitch}]
  set y [expr {$y / double($dbu)}]
  set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr position
}

# TAPS AND HALOS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$tag \
  -endcap_master TAPCELL_ASAP7_75t_$tag \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# PINS
# Every other track of each pin layer is a slot. Pins take evenly spaced slots along the edge in the
# group order, and by name and bit within a group.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
proc port_key {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    return [list $base $bit]
  }
  return [list $name -1]
}
set ordered {}
foreach group $pin_groups {
  foreach pattern $group {
    set matched {}
    foreach port $ports {
      if {[string match $pattern [lindex [port_key $port] 0]] && $port ni $ordered} {
        lappend matched $port
      }
    }
    set matched [lsort -command {apply {{a b} {
      lassign [port_key $a] base_a bit_a
      lassign [port_key $b] base_b bit_b
      set order [string compare $base_a $base_b]
      expr {$order != 0 ? $order : $bit_a - $bit_b}
    }}} $matched]
    lappend ordered {*}$matched
  }
}
foreach port $ports {
  if {$port ni $ordered} {
    error "port $port is in no pin group"
  }
}

set die [$block getDieArea]
set edge_x [expr {[$die xMax] / double($dbu)}]
set low [expr {$core_ly + $pin_margin}]
set high [expr {$core_uy - $pin_margin}]
set slots {}
foreach layer_name $pin_layers {
  set grid [$block findTrackGrid [[$db getTech] findLayer $layer_name]]
  set index 0
  foreach track [$grid getGridY] {
    set y [expr {$track / double($dbu)}]
    if {$y >= $low && $y <= $high && [incr index] % 2 == 0} {
      lappend slots [list $y $layer_name]
    }
  }
}
set slots [lsort -real -index 0 $slots]
if {[llength $slots] < [llength $ordered]} {
  error "[llength $ordered] pins need more than the [llength $slots] slots of the edge"
}
set step [expr {double([llength $slots]) / [llength $ordered]}]
set index 0
foreach port $ordered {
  lassign [lindex $slots [expr {int($index * $step)}]] y layer_name
  set width [expr {[[[$db getTech] findLayer $layer_name] getWidth] / double($dbu)}]
  place_pin -pin_name $port -layer $layer_name -location [list [expr {$edge_x - 0.1}] $y] \
    -pin_size [list 0.2 $width] -force_to_die_boundary
  incr index
}
puts "pins: [llength $ordered] on [llength $slots] slots"

write_db $build/floorplan.odb
