source flow/openroad/load.tcl
read_db $build/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M6 straps are the partition's supply pins, so the top reaches them anywhere over the area.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 offset keeps every strap clear of the macros' west and east edges, where a strap that only
# clips a supply bar gets no via. At a 5.4 um pitch the rails dropped 0.53% at 84 mW, against the
# partition's share of 0.5%, so the pitch is halved.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' supply bars run on M4 across their whole width. With only the core's one or two M5
# straps over each macro its pins dropped 1.08%, so each macro gets M5 straps of its own every
# 1.08 um. The core grid runs up to the macro edges, since the first rail beyond a halo otherwise
# has no strap over it.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_master -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt]} {
    error "power grid check failed on $net"
  }
}

write_db $build/pdn.odb
