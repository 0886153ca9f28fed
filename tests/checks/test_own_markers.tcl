# The patch stage's comparison of markers (own_markers in flow/openroad/patch_wires.tcl) on markers made up
# here, {type layer sources box}: each case gives the count that the comparison must return, and any other
# count fails.
source flow/openroad/patch_wires.tcl
set kept {routed 1 {bus[3]} 1}
set cells {u_cell 1}
set new {{Short M2 {net:routed net:held} {100 100 200 200}}}
set cases [list \
  "a new marker on a routed net"                      $new {} 1 \
  "the same rule and layer overlapping before"        $new {{Short M2 {net:held} {150 150 250 250}}} 0 \
  "the same rule before on another layer"             $new {{Short M3 {net:held} {150 150 250 250}}} 1 \
  "another rule before on the same layer"             $new {{EOLSpc M2 {net:held} {150 150 250 250}}} 1 \
  "the same rule and layer before, apart"             $new {{Short M2 {net:held} {300 300 400 400}}} 1 \
  "a marker on held nets only"                        {{Short M2 {net:held net:other} {0 0 10 10}}} {} 0 \
  "a marker on a changed cell"                        {{Short M1 {inst:u_cell net:held} {0 0 10 10}}} {} 1 \
  "an escaped bus bit of a routed net"                {{CutSpc V1 {net:bus\\[3\\]} {0 0 10 10}}} {} 1 \
  "two new markers, one seen before"                  [concat $new {{Short M4 {net:routed} {0 0 10 10}}}] \
                                                      {{Short M4 {net:x} {5 5 8 8}}} 1]
set failed 0
foreach {label found before expected} $cases {
  set got [llength [own_markers $found $before $kept $cells]]
  if {$got != $expected} {
    puts "WRONG $label: $got own markers, expected $expected"
    incr failed
  } else {
    puts "right $label: $got"
  }
}
if {$failed} {
  error "$failed cases wrong"
}
puts "all [expr {[llength $cases] / 4}] cases right"
