set corner [string tolower $::env(CORNER)]
set corners [list $corner]
source flow/openroad/load.tcl
read_db $build/final.odb

set block [ord::get_db_block]
set reports $build/reports

# EXTRACTION
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_$corner.spef
read_spef $build/final_$corner.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc constraints/$design.sdc

# TIMING
set file [open $reports/final_$corner.rpt w]
foreach {side label} {max setup min hold} {
  puts $file [format "%s %-5s WNS %8.2f ps  TNS %10.2f ps" $corner $label \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
}
puts $file [format "%s mean register arrival %.1f ps" $corner [mean_clock_arrival clk_core]]

# Clock arrival ranges of flops and macros
set arrivals {}
dict for {pin times} [dict get [::clock_arrival::latencies] clk_core] {
  set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macros" : "flops"}]
  dict for {scene time} $times {
    dict lappend arrivals $kind [expr {$time * 1e12}]
  }
}
dict for {kind times} $arrivals {
  puts $file [format "%s %s clock arrival %.1f to %.1f ps" $corner $kind \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set flavours {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER)} $master]
      && [regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}
set cell_total [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts $file [format "%s cells %-3s %6d %5.1f%%" $corner $flavour $count [expr {100.0 * $count / $cell_total}]]
}
close $file

report_checks -path_delay max -group_path_count 10 -format end > $reports/final_${corner}_setup.rpt
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $reports/final_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/final_${corner}_hold.rpt
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $reports/final_${corner}_hold.rpt
report_clock_skew -setup > $reports/final_${corner}_clock.rpt
report_clock_skew -hold >> $reports/final_${corner}_clock.rpt
report_clock_latency >> $reports/final_${corner}_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/final_${corner}_electrical.rpt

# PICTURE
if {$corner eq "ss"} {
  tee -quiet -file $reports/final_area.rpt {report_design_area}
  save_image -width 1600 $reports/final.png
}
