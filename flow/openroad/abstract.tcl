set corners [list [string tolower $::env(CORNER)]]
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "final"}]
source flow/openroad/load.tcl
read_db $build/$source.odb

set views [expr {$source eq "final" ? "$build/abstract" : "$build/abstract_$source"}]
file mkdir $views

# PARASITICS
# The hand-off views come from the routed partition and its extracted parasitics. The kit has one set
# of extraction rules, so the slow corner's SPEF serves every corner. Views from the placed partition
# only let the top's early checks run before routing.
if {$source eq "final"} {
  set ::clock_tree_built 1
  read_spef $build/final_ss.spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# CONSTRAINTS
# write_timing_model counts the ports' driving cell into every arc, so the views are written from a copy
# of the SDC without set_driving_cell.
set source_sdc [open constraints/$design.sdc]
set view_sdc [open $views/$design.sdc w]
foreach line [split [read $source_sdc] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_sdc $line
  }
}
close $source_sdc
close $view_sdc
read_sdc $views/$design.sdc

# VIEWS
# Each corner is written in a session of its own, since with several corners loaded every view takes
# the slow corner's clock to output. The LEF comes from the slow session only.
write_timing_model -library_name ${design}_[lindex $corners 0] -cell_name $design \
  $views/${design}_[lindex $corners 0].lib
if {[lindex $corners 0] eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
