source flow/openroad/load_top.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}
read_lef $partition_lef
read_lef $pll_lef
read_verilog $build/synth.v
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# SCAN FLOPS
# As in the partition, every DFFHQN and DFFLQN becomes the scan flop of the same drive and edge, with SI
# left open until the chains are stitched. Synchronizer first stages and the flops of the reference
# clock keep their plain flops, so that no chain passes through them.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set reference_net [[$block findBTerm $scan_excluded_clock] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $old_master -> edge drive flavour]} {
    continue
  }
  set name [$inst getName]
  set excluded [expr {[[$inst findITerm CLK] getNet] eq $reference_net}]
  foreach pattern $scan_excluded_names {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set new_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$new_master eq "NULL"} {
    error "no scan flop for $old_master"
  }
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
puts "scan flops: $swapped, plain flops kept: $kept"

# OUTLINE
# The core is two partitions and the spine wide, and the die keeps the outline's ratio. The north pair
# stands flush with the core's north edge and the south pair one channel below it, both on a multiple
# of the M4 and M6 pitches so that every partition pin lies on a track of the top. The south strip
# takes the rest of the height.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set partition [$db findMaster $partition_master]
set partition_width [$partition getWidth]
set partition_height [$partition getHeight]
set pll [$db findMaster $pll_master]

set track_step [[$tech findLayer M4] getPitchY]
while {$track_step % [[$tech findLayer M6] getPitchY] != 0} {
  incr track_step [[$tech findLayer M4] getPitchY]
}

set spine [expr {round([dbu $spine_width] / double($site_width)) * $site_width}]
set core_width [expr {int(ceil((2 * $partition_width + $spine) / double($site_width))) * $site_width}]
set spine [expr {$core_width - 2 * $partition_width}]
set margin_x [expr {round([dbu $core_margin] / double($site_width)) * $site_width}]
set margin_y [expr {round([dbu $core_margin] / double($row_height)) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [expr {int(($die_width / $aspect_ratio - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set north_y [expr {($core_uy - $partition_height) / $track_step * $track_step}]
set south_y [expr {($north_y - [dbu $partition_channel] - $partition_height) / $track_step * $track_step}]
set channel [expr {$north_y - $south_y - $partition_height}]
set south_strip [expr {$south_y - $core_ly}]
puts [format "die %.3f x %.3f um, spine %.3f um, channel %.3f um, south strip %.3f um" \
  [microns $die_width] [microns $die_height] [microns $spine] [microns $channel] [microns $south_strip]]
if {$channel > [dbu 12.0]} {
  error "channel of [microns $channel] um between the partition rows is over 12 um"
}
if {$south_strip < [dbu $min_south_strip]} {
  error "south strip of [microns $south_strip] um is below $min_south_strip um"
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $core_lx] [microns $core_ly] [microns $core_ux] [microns $core_uy]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set name [$inst getName]
    if {![dict exists $partition_slots $name]} {
      error "partition $name has no slot"
    }
    lassign [dict get $partition_slots $name] row side orientation
    set x [expr {$side eq "west" ? $core_lx : $core_ux - $partition_width}]
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] \
      -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend placed $name
  }
}
if {[lsort $placed] ne [lsort [dict keys $partition_slots]]} {
  error "expected partitions [dict keys $partition_slots], found $placed"
}

# PLL
# The PLL stands at the north end of the spine, its keep-out touching the core's north edge. It is
# shifted so that its M5 pins lie on M5 tracks.
set spine_lx [expr {$core_lx + $partition_width}]
set spine_ux [expr {$spine_lx + $spine}]
set pll_inst [$block findInst $pll_instance]
if {$pll_inst eq "NULL" || [[$pll_inst getMaster] getName] ne $pll_master} {
  error "no $pll_master instance $pll_instance"
}
set keepout [dbu $pll_keepout]
set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
set pin_box [lindex [[lindex [[$pll findMTerm clk_out] getMPins] 0] getGeometry] 0]
set pin_offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pll_x [expr {($spine_lx + $spine_ux - [$pll getWidth]) / 2}]
set pll_x [expr {$pll_x - ($pll_x + $pin_offset - $m5_origin) % $m5_pitch}]
set pll_y [expr {$core_uy - $keepout - [$pll getHeight]}]
set pll_y [expr {$core_ly + ($pll_y - $core_ly) / $row_height * $row_height}]
place_macro -macro_name $pll_instance -location [list [microns $pll_x] [microns $pll_y]] -orientation R0 -exact
$pll_inst setPlacementStatus FIRM

set keepout_box [list [expr {$pll_x - $keepout}] [expr {$pll_y - $keepout}] \
  [expr {$pll_x + [$pll getWidth] + $keepout}] [expr {min($pll_y + [$pll getHeight] + $keepout, $core_uy)}]]
lassign $keepout_box keepout_lx keepout_ly keepout_ux keepout_uy
create_blockage -region [list [microns $keepout_lx] [microns $keepout_ly] \
  [microns $keepout_ux] [microns $keepout_uy]]

# Rows under the keep-out are cut, so that no tap or endcap lands in it.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_ly || [$box yMin] >= $keepout_uy ||
      [$box xMax] <= $keepout_lx || [$box xMin] >= $keepout_ux} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  lassign [$row getOrigin] origin_x origin_y
  set row_ux [$box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keepout_lx - $origin_x) / $spacing}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
  }
  set east_x [expr {$origin_x + ($keepout_ux - $origin_x + $spacing - 1) / $spacing * $spacing}]
  set east_sites [expr {($row_ux - $east_x) / $spacing}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $origin_y $orient HORIZONTAL $east_sites $spacing
  }
}

# TAPS AND HALOS
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_$tag \
  -endcap_master TAPCELL_ASAP7_75t_$tag \
  -halo_width_x $partition_halo_x \
  -halo_width_y $partition_halo_y

# PINS
# A pin layer's tracks are taken in groups, of which the last is left free and the rest are slots:
# two tracks in three on the south edge, and every other track on the north edge, where room is ample.
# An edge's pins take evenly spaced slots between two limits, in the order given, and by name and bit
# within one pattern.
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

proc ordered_ports {patterns} {
  global ports
  set ordered {}
  foreach pattern $patterns {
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
  return $ordered
}

set pin_count 0
proc place_edge_pins {names edge low high {group 2}} {
  global block tech pin_layers die_height pin_count
  set slots {}
  foreach layer_name $pin_layers {
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set index 0
    foreach track [$grid getGridX] {
      if {$track >= $low && $track <= $high && [incr index] % $group != 0} {
        lappend slots [list $track $layer_name]
      }
    }
  }
  set slots [lsort -integer -index 0 $slots]
  if {[llength $slots] < [llength $names]} {
    error "[llength $names] pins on the $edge edge need more than [llength $slots] slots"
  }
  set y [expr {$edge eq "south" ? 0.1 : [microns $die_height] - 0.1}]
  set step [expr {double([llength $slots]) / [llength $names]}]
  set index 0
  foreach port $names {
    lassign [lindex $slots [expr {int(($index + 0.5) * $step)}]] x layer_name
    set width [microns [[$tech findLayer $layer_name] getWidth]]
    place_pin -pin_name $port -layer $layer_name -location [list [microns $x] $y] \
      -pin_size [list $width 0.2] -force_to_die_boundary
    incr index
  }
  incr pin_count [llength $names]
}

# South edge
set south [list]
foreach group $south_pin_groups {
  lassign $group direction patterns
  set names [ordered_ports $patterns]
  if {$direction eq "descending"} {
    set names [lreverse $names]
  }
  lappend south {*}$names
}
set spine_centre [expr {($spine_lx + $spine_ux) / 2}]
set half_span [expr {[dbu $south_pin_span] / 2}]
place_edge_pins $south south [expr {$spine_centre - $half_span}] [expr {$spine_centre + $half_span}] \
  $south_pin_group

# North edge
set margin [dbu $north_pin_margin]
place_edge_pins [ordered_ports $north_west_pins] north [expr {$spine_lx + $margin}] $keepout_lx
set centre_x [expr {$pll_x + $pin_offset}]
place_edge_pins [ordered_ports $north_centre_pins] north [expr {$centre_x - [dbu 2.0]}] [expr {$centre_x + [dbu 2.0]}]
place_edge_pins [ordered_ports $north_east_pins] north $keepout_ux [expr {$spine_ux - $margin}]

set all_placed [concat $south [ordered_ports $north_west_pins] [ordered_ports $north_centre_pins] \
  [ordered_ports $north_east_pins]]
foreach port $ports {
  if {$port ni $all_placed} {
    error "port $port is in no pin group"
  }
}
if {[llength $all_placed] != [llength $ports]} {
  error "[llength $all_placed] pins placed for [llength $ports] ports"
}
puts "pins: $pin_count"

write_db $build/floorplan.odb
