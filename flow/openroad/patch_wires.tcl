# Wire procedures of the patch stage (flow/openroad/patch_top.tcl): the nets to route are routed with every
# other net's wires held in place as special wiring, and the new wires are carried back to the database
# as text.

# Names are compared without their escapes: the database from the DEF may escape a bus bit's brackets where
# the database written by the flow does not.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# {plain name: the database's name} of every net, for the names in a router's report.
proc db_net_names {block} {
  set names {}
  foreach net [$block getNets] {
    dict set names [plain_name [$net getName]] [$net getName]
  }
  return $names
}

# Every signal and clock net outside keep that has a wire gets that wire as special wiring and becomes a
# special net, which the global and detailed routers leave as it is and route around; the wires of the
# nets in keep are taken off. Returns {nets shapes}.
proc hold_other_nets {block keep} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set held 0
  set shapes 0
  set kept {}
  foreach name [dict keys $keep] {
    dict set kept [plain_name $name] 1
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {[dict exists $kept [plain_name [$net getName]]]} {
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $net clearGuides
      continue
    }
    $net clearGuides
    if {$wire eq "NULL"} {
      continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {$via eq "NULL"} {
            error "net [$net getName] has a via shape with no via"
          }
          odb::dbSBox_create $special $via $x $y NONE
        } else {
          odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
            [$shape yMax] NONE
        }
        incr shapes
      }
    }
    # The path iterator gives no patch (a wire's RECT op), so the patches come from the decoder: each is
    # offset from the last point, on the layer current there.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set x 0
    set y 0
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        set at [$decoder getJunctionId]
        odb::dbSBox_create $special [$decoder getLayer] [expr {$x + [$wire getData $at]}] \
          [expr {$y + [$wire getData [expr {$at + 1}]]}] [expr {$x + [$wire getData [expr {$at + 2}]]}] \
          [expr {$y + [$wire getData [expr {$at + 3}]]}] NONE
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
  }
  return [list $held $shapes]
}

# The wires of the nets in keep, as a Tcl script that sets patch_wires to {net ops}; each op is one of
# path LAYER TYPE [RULE], point X Y, point X Y EXT, via NAME BOXES, tech_via NAME, rect DX1 DY1 DX2 DY2. Any other op
# stops the dump, since the splice would not rebuild it.
proc dump_wires {block keep file_name} {
  set decoder [odb::dbWireDecoder]
  set names {}
  set by_name {}
  foreach net [$block getNets] {
    dict set by_name [plain_name [$net getName]] $net
  }
  dict for {name _} $keep {
    if {![dict exists $by_name [plain_name $name]]} {
      error "net $name to route is not in the database"
    }
    set net [dict get $by_name [plain_name $name]]
    set wire [$net getWire]
    set ops {}
    if {$wire eq "NULL"} {
      # A net left with one terminal needs no wire.
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "net $name has no wire after the route"
      }
      lappend names $name $ops
      continue
    }
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      } elseif {$op == $odb::dbWireDecoder_PATH} {
        lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } elseif {$op == $odb::dbWireDecoder_POINT} {
        lappend ops [concat point [$decoder getPoint]]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lappend ops [concat point [$decoder getPoint_ext]]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        # A block via that the router made goes with its shapes, since the edited database may not hold it.
        set via [$decoder getVia]
        set via_boxes {}
        foreach box [$via getBoxes] {
          lappend via_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend ops [list via [$via getName] $via_boxes]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        lappend ops [list tech_via [[$decoder getTechVia] getName]]
      } elseif {$op == $odb::dbWireDecoder_RULE} {
        # A non-default rule goes with the path before it.
        if {[lindex $ops end 0] ne "path" || [llength [lindex $ops end]] != 3} {
          error "net $name: a wire rule that follows no path"
        }
        lset ops end [concat [lindex $ops end] [list [[[$decoder getRule] getNonDefaultRule] getName]]]
      } elseif {$op == $odb::dbWireDecoder_RECT} {
        # The Tcl binding of getRect takes no output arguments, so the rectangle's four offsets from the
        # last point are read from the wire's data at the op.
        set at [$decoder getJunctionId]
        lappend ops [list rect [$wire getData $at] [$wire getData [expr {$at + 1}]] \
          [$wire getData [expr {$at + 2}]] [$wire getData [expr {$at + 3}]]]
      } else {
        error "net $name: wire op $op is not carried by the patch stage"
      }
    }
    lappend names $name $ops
  }
  set file [open $file_name w]
  puts $file [list set patch_wires $names]
  close $file
}

# The wires of patch_wires take the place of the nets' wires in the database. A block via that the
# database does not hold is made from its shapes in the dump.
proc splice_wires {block patch_wires} {
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set spliced 0
  foreach {name ops} $patch_wires {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of the patch is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength $ops] == 0} {
      incr spliced
      continue
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach op $ops {
      switch -- [lindex $op 0] {
        path {
          set layer [$tech findLayer [lindex $op 1]]
          if {$layer eq "NULL"} {
            error "net $name: no layer [lindex $op 1]"
          }
          if {[llength $op] == 4} {
            set rule [$tech findNonDefaultRule [lindex $op 3]]
            if {$rule eq "NULL"} {
              set rule [$block findNonDefaultRule [lindex $op 3]]
            }
            if {$rule eq "NULL" || [set layer_rule [$rule getLayerRule $layer]] eq "NULL"} {
              error "net $name: no rule [lindex $op 3] on [lindex $op 1]"
            }
            $encoder newPath $layer [lindex $op 2] $layer_rule
          } else {
            $encoder newPath $layer [lindex $op 2]
          }
        }
        point {
          $encoder addPoint {*}[lrange $op 1 end]
        }
        via {
          lassign $op - via_name via_boxes
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            set via [odb::dbVia_create $block $via_name]
            foreach box $via_boxes {
              lassign $box layer_name x1 y1 x2 y2
              set layer [$tech findLayer $layer_name]
              if {$layer eq "NULL"} {
                error "net $name: via $via_name has a shape on $layer_name, which is no layer"
              }
              odb::dbBox_create $via $layer $x1 $y1 $x2 $y2
            }
          }
          $encoder addVia $via
        }
        tech_via {
          set via [$tech findVia [lindex $op 1]]
          if {$via eq "NULL"} {
            error "net $name: the technology holds no via [lindex $op 1]"
          }
          $encoder addTechVia $via
        }
        rect {
          $encoder addRect {*}[lrange $op 1 end]
        }
        default {
          error "net $name: unknown op [lindex $op 0]"
        }
      }
    }
    $encoder end
    incr spliced
  }
  return $spliced
}

# {net 1}: the signal and clock nets with a wire shape within halo (dbu) of one of the boxes {x1 y1 x2 y2}.
proc nets_near {block boxes halo} {
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }
    $paths begin [$net getWire]
    set near 0
    while {!$near && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        foreach box $boxes {
          lassign $box x1 y1 x2 y2
          if {[$shape xMin] <= $x2 + $halo && [$shape xMax] >= $x1 - $halo
              && [$shape yMin] <= $y2 + $halo && [$shape yMax] >= $y1 - $halo} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
    }
    if {$near} {
      dict set found [$net getName] 1
    }
  }
  return $found
}

# {type layer sources box}: the markers of a report of the router or its checker, the box in dbu. A line
# that is not understood stops it.
proc read_markers {file_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set markers {}
  set file [open $file_name]
  set type ""
  set sources {}
  foreach line [split [read $file] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
      set sources [string trim $text]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\s*$} \
                 $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        close $file
        error "$file_name: a box with no violation type before it"
      }
      lappend markers [list $type $layer $sources [lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]]
      set type ""
    } elseif {[string trim $line] ne ""} {
      close $file
      error "$file_name: line not understood: $line"
    }
  }
  close $file
  if {$type ne ""} {
    error "$file_name: the violation $type has no box"
  }
  return $markers
}

# The shapes of a net's wire as boxes {layers x1 y1 x2 y2}: a wire's one layer, or a via's bottom and top
# layers with its box.
proc wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend boxes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc patch_find {name} {
  upvar #0 patch_parent parent
  while {$parent($name) ne $name} {
    set parent($name) $parent($parent($name))
    set name $parent($name)
  }
  return $name
}

# The terminals of the named nets that their wire does not join to the net's first terminal, as
# INSTANCE/PIN or PORT: shapes join where they overlap on a layer that they share, a via's box counting on
# its bottom and top layers, and a terminal joins the shapes that overlap one of its pin shapes on the pin's
# layer. A net of two terminals or more with no wire lists all but the first.
proc open_terminals {block names} {
  global patch_parent
  set opens {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is not in the database"
    }
    set terminals {}
    foreach iterm [$net getITerms] {
      set pins {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend pins [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
      lappend terminals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pins
    }
    foreach bterm [$net getBTerms] {
      set pins {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pins [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend terminals [$bterm getName] $pins
    }
    if {[llength $terminals] < 4} {
      continue
    }
    array unset patch_parent
    set shapes [wire_boxes $net]
    for {set i 0} {$i < [llength $shapes]} {incr i} {
      set patch_parent(s$i) s$i
    }
    foreach {label pins} $terminals {
      set patch_parent(t$label) t$label
    }
    for {set i 0} {$i < [llength $shapes]} {incr i} {
      lassign [lindex $shapes $i] layers x1 y1 x2 y2
      for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
        lassign [lindex $shapes $j] other a1 b1 a2 b2
        if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
          foreach layer $layers {
            if {$layer in $other} {
              set patch_parent([patch_find s$i]) [patch_find s$j]
              break
            }
          }
        }
      }
      foreach {label pins} $terminals {
        foreach pin $pins {
          lassign $pin layer a1 b1 a2 b2
          if {$layer in $layers && $x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
            set patch_parent([patch_find s$i]) [patch_find t$label]
            break
          }
        }
      }
    }
    set first [patch_find t[lindex $terminals 0]]
    foreach {label pins} [lrange $terminals 2 end] {
      if {[patch_find t$label] ne $first} {
        lappend opens $label
      }
    }
  }
  return $opens
}

# The wire shapes of the named nets on the given layers that lie inside a macro by more than edge (dbu).
proc macro_crossings {block names layers edge} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set crossings 0
  foreach name $names {
    foreach shape [wire_boxes [$block findNet $name]] {
      lassign $shape shape_layers x1 y1 x2 y2
      if {[llength $shape_layers] != 1 || [lindex $shape_layers 0] ni $layers} {
        continue
      }
      foreach box $macros {
        if {$x1 < [$box xMax] - $edge && $x2 > [$box xMin] + $edge
            && $y1 < [$box yMax] - $edge && $y2 > [$box yMin] + $edge} {
          incr crossings
        }
      }
    }
  }
  return $crossings
}

# Boxes {x1 y1 x2 y2} around the named nets' wires and the named cells, grown by halo (dbu), with boxes
# that overlap merged.
proc patch_boxes {block nets insts halo} {
  set boxes {}
  foreach name $nets {
    set shapes [wire_boxes [$block findNet $name]]
    if {[llength $shapes] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach shape $shapes {
      lassign $shape layer x1 y1 x2 y2
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
    lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $halo}] [expr {[tcl::mathfunc::min {*}$ys] - $halo}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $halo}] [expr {[tcl::mathfunc::max {*}$ys] + $halo}]]
  }
  foreach name $insts {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set out {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set joined 0
      for {set i 0} {$i < [llength $out]} {incr i} {
        lassign [lindex $out $i] a1 b1 a2 b2
        if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
          lset out $i [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
          set joined 1
          set merged 1
          break
        }
      }
      if {!$joined} {
        lappend out $box
      }
    }
    set boxes $out
  }
  return $boxes
}

# The router's checker on each box: {type layer sources box} for every marker, with each box's report
# written to PREFIX_N.rpt. A report that is missing or whose count differs from the checker's stops it.
proc check_boxes {block boxes prefix} {
  set found {}
  set at 0
  foreach box $boxes {
    incr at
    set file_name ${prefix}_$at.rpt
    file delete -force $file_name
    set category patch_check_$at
    drt::check_drc -box $box -output_file $file_name \
      -marker_name $category
    set count [[$block findMarkerCategory $category] getMarkerCount]
    if {$count > 0 && ![file exists $file_name]} {
      error "the router's checker found $count markers in box $at but wrote no $file_name"
    }
    set markers [expr {[file exists $file_name] ? [read_markers $file_name] : {}}]
    if {[llength $markers] != $count} {
      error "$file_name holds [llength $markers] markers where the checker counted $count"
    }
    set found [concat $found $markers]
  }
  return $found
}

# The patch's own markers: of the markers found on the patched database, those that name a routed net of
# kept or a changed cell of cells (dicts keyed by plain names) and that no marker of before, found in the
# same boxes of the database before the patch, of the same rule and layer overlaps.
proc own_markers {found before kept cells} {
  set own {}
  foreach marker $found {
    lassign $marker type layer sources box
    set ours 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $kept [plain_name $name]]} {
        set ours 1
      } elseif {[regexp {^inst:(.*)$} $source -> name] && [dict exists $cells [plain_name $name]]} {
        set ours 1
      }
    }
    lassign $box x1 y1 x2 y2
    foreach old $before {
      lassign $old old_type old_layer old_sources old_box
      lassign $old_box a1 b1 a2 b2
      if {$old_type eq $type && $old_layer eq $layer && $a1 <= $x2 && $a2 >= $x1 && $b1 <= $y2 && $b2 >= $y1} {
        set ours 0
        break
      }
    }
    if {$ours} {
      lappend own $marker
    }
  }
  return $own
}
