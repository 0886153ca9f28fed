source flow/openroad/load.tcl
read_db $::env(CHECK_ODB)

# CONSTRAINTS
puts "CHECK sdc begin"
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
puts "CHECK sdc end"

puts "CHECK setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "CHECK setup end"

# MACROS
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "CHECK macro [$inst getName] is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "CHECK macro [$inst getName] lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "CHECK macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "CHECK macro [$first getName] overlaps [$second getName]"
    }
  }
}
puts "CHECK macros [llength $macros]"

# SUPPLIES
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ([$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND")} {
      puts "CHECK supply [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
puts "CHECK supply pins $supply_pins"
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    puts "CHECK supply grid $net is broken"
  }
}
puts "CHECK done"
