set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM)
source flow/config/$design.tcl

if {![info exists corners]} {
  set corners {ss}
}

# LIBERTY
# Cell libraries come first because the first one read sets the SDC units (ps, fF). The macro has a
# typical view only, which serves every corner under the SDC's derate.
set libraries $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set kit_corner [string toupper $corner]
  foreach flavour $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      foreach lib [glob $libraries/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_2\[12\]*.lib*] {
        read_liberty {*}$corner_args $lib
      }
    }
  }
  read_liberty {*}$corner_args $libraries/$macro_master.lib
}

set tag [string map {VT {}} [lindex $vt_flavours 0]]
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*}

