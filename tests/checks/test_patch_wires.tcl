# Self-test of the patch stage's wire procedures (flow/openroad/patch_wires.tcl), one openroad session a
# step (TEST_STEP), driven by tests/checks/test_patch_wires.sh in the folder WORK:
#
#   build     places and routes the small case of tests/cases/patch
#   edit      gives u_and0 a stronger cell, legalizes it alone, and lists its nets to route
#   route     routes those nets with every other net held, as the stage does, and writes their wires
#   splice    puts the wires (WIRES) into the edited database and prints the checks' findings
#   judge     compares the markers of a splice (CHECK) with those in the same boxes of the routed case
#
# The faults are made in the shell script: a wire that leaves a pin (open), a wire across the PLL (crossing),
# a wire over another net's (short, which the router's checker must find) and a marker report with a line
# that is not understood.
source flow/openroad/patch_wires.tcl
set platform $::env(PLATFORM)
set work $::env(WORK)
set step $::env(TEST_STEP)
set cell_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef

proc read_views {} {
  global platform cell_lef
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $cell_lef
  read_lef views/mlse_pll.lef
}

if {$step eq "build"} {
  read_views
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_2\[12\]*.lib*] {
      read_liberty $lib
    }
  }
  read_liberty views/mlse_pll_tt.lib
  read_verilog tests/cases/patch/patch_case.v
  link_design patch_case
  initialize_floorplan -site asap7sc7p5t -die_area {0 0 60 48} -core_area {2.16 2.16 57.84 45.36}
  source $platform/openRoad/make_tracks.tcl
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pll [$block findInst u_pll]
  $pll setLocation [expr {14 * $dbu}] [expr {10 * $dbu}]
  $pll setPlacementStatus FIRM
  # The cells stand in two rows north of the PLL and beside it, legalized from rough places.
  set x 4.0
  foreach name {u_and0 u_and1 u_nand0 u_buf0 u_buf1 u_or0 u_xor0} {
    [$block findInst $name] setLocation [expr {round($x * $dbu)}] [expr {round(42.0 * $dbu)}]
    [$block findInst $name] setPlacementStatus PLACED
    set x [expr {$x + 3.0}]
  }
  set y 12.0
  foreach name {u_reg0 u_reg1 u_inv0 u_inv1 u_out0 u_out1} {
    [$block findInst $name] setLocation [expr {round(4.0 * $dbu)}] [expr {round($y * $dbu)}]
    [$block findInst $name] setPlacementStatus PLACED
    set y [expr {$y + 4.0}]
  }
  place_pins -hor_layers M4 -ver_layers M5
  detailed_placement
  check_placement
  set_routing_layers -signal M2-M7
  global_route
  detailed_route -droute_end_iter 8 -verbose 0
  write_db $work/routed.odb
  exit
}

if {$step eq "edit"} {
  read_db $work/routed.odb
  set block [ord::get_db_block]
  set inst [$block findInst u_and0]
  $inst swapMaster [[ord::get_db] findMaster AND2x4_ASAP7_75t_R]
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set keep {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set keep [[$iterm getNet] getName] 1
    }
  }
  set file [open $work/keep.tcl w]
  puts $file [list set keep $keep]
  close $file
  write_db $work/edited.odb
  write_def $work/edited.def
  exit
}

if {$step eq "route"} {
  read_views
  read_def $work/edited.def
  source $work/keep.tcl
  set block [ord::get_db_block]
  lassign [hold_other_nets $block $keep] held shapes
  puts "held $held nets with $shapes shapes"
  set_routing_layers -signal M2-M7
  global_route -allow_congestion
  detailed_route -droute_end_iter 8 -verbose 0
  dump_wires $block $keep $work/wires.tcl
  exit
}

if {$step eq "splice"} {
  read_db $work/edited.odb
  set block [ord::get_db_block]
  source $work/keep.tcl
  source $::env(WIRES)
  puts "spliced [splice_wires $block $patch_wires]"
  set opens [open_terminals $block [dict keys $keep]]
  set crossings [macro_crossings $block [dict keys $keep] {M1 M2 M3 M4 M5 M6} 400]
  set boxes [patch_boxes $block [dict keys $keep] {u_and0} 2000]
  set found [check_boxes $block $boxes $work/check]
  # The boxes and markers are kept for the judge step, before any error.
  set file [open $work/check_[file rootname [file tail $::env(WIRES)]].tcl w]
  puts $file [list set boxes $boxes]
  puts $file [list set found $found]
  close $file
  set kept {}
  foreach name [dict keys $keep] {
    dict set kept [plain_name $name] 1
  }
  set own [llength [own_markers $found {} $kept {u_and0 1}]]
  puts "RESULT opens [llength $opens] crossings $crossings own_markers $own"
  if {[llength $opens] || $crossings || $own} {
    error "the patch's checks failed: opens $opens, crossings $crossings, own markers $own"
  }
  exit
}

# The judge compares the patched database's markers (CHECK, written by a splice) with those that the
# checker finds in the same boxes of the database as routed, before the edit.
if {$step eq "judge"} {
  read_db $work/routed.odb
  set block [ord::get_db_block]
  source $work/keep.tcl
  source $::env(CHECK)
  set before [check_boxes $block $boxes $work/baseline]
  set kept {}
  foreach name [dict keys $keep] {
    dict set kept [plain_name $name] 1
  }
  set own [own_markers $found $before $kept {u_and0 1}]
  puts "RESULT markers [llength $found] before [llength $before] own [llength $own]"
  if {[llength $own]} {
    error "the judge found [llength $own] markers of the patch's own: $own"
  }
  exit
}

if {$step eq "markers"} {
  read_db $work/edited.odb
  puts "markers read: [llength [read_markers $::env(MARKERS)]]"
  exit
}

error "unknown TEST_STEP $step"
