# Makes the faults of the patch stage's self-test (tests/checks/test_patch_wires.sh), each a copy of the
# routed nets' wires (argument 1) with one change, written to the folder of argument 2:
#   open      the first net loses every path that starts on M1, which holds the vias down to its pins
#   crossing  the first net gets an M2 wire across the PLL, which stands at (14, 10) um, 40 by 30 um
#   short     the first net gets a copy of the first M2 segment of the second net
lassign $argv wires out
source $wires
set names [dict keys $patch_wires]
if {[llength $names] < 2} {
  error "the self-test needs two routed nets, the dump has [llength $names]"
}
set first [lindex $names 0]
set second [lindex $names 1]
set ops [dict get $patch_wires $first]

proc write_fault {name wires} {
  global out
  set file [open $out/wires_$name.tcl w]
  puts $file [list set patch_wires $wires]
  close $file
}

set kept {}
set skipping 0
set dropped 0
foreach op $ops {
  if {[lindex $op 0] eq "path"} {
    set skipping [expr {[lindex $op 1] eq "M1"}]
    incr dropped $skipping
  }
  if {!$skipping} {
    lappend kept $op
  }
}
if {$dropped == 0} {
  error "net $first has no path on M1 to drop"
}
write_fault open [dict replace $patch_wires $first $kept]

write_fault crossing [dict replace $patch_wires $first [concat $ops {{path M2 ROUTED} {point 20000 25000} {point 30000 25000}}]]

set segment {}
foreach op [dict get $patch_wires $second] {
  if {[llength $segment] == 0 && $op eq "path M2 ROUTED"} {
    lappend segment $op
  } elseif {[llength $segment] > 0 && [llength $segment] < 3} {
    if {[lindex $op 0] ne "point"} {
      set segment {}
    } else {
      lappend segment [lrange $op 0 2]
    }
  }
}
if {[llength $segment] != 3} {
  error "net $second has no M2 segment of two points to copy"
}
write_fault short [dict replace $patch_wires $first [concat $ops $segment]]
puts "faults written: open ($dropped paths dropped), crossing, short ($segment)"
