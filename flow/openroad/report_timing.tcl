source flow/openroad/$::env(LOAD_SCRIPT)
read_db $::env(TIMING_ODB)
read_sdc constraints/$design.sdc

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

set reports $build/reports
set tag $::env(TIMING_TAG)
report_worst_slack -max > $reports/${tag}_wns.rpt
report_tns -max >> $reports/${tag}_wns.rpt
report_worst_slack -min >> $reports/${tag}_wns.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format summary \
  > $reports/${tag}_paths.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 > $reports/${tag}_worst.rpt
