source flow/openroad/load.tcl

# HARDENED BLOCKS AND BLACK BOXES
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach view [concat [list $partition_libs] $black_box_libs] {
    read_liberty {*}$corner_args [format $view $corner]
  }
}

