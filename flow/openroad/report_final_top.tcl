set corner [string tolower $::env(CORNER)]
set corners [list $corner]
source flow/openroad/load_top.tcl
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

# TIMING BY CLOCK
# Slack is grouped by the clock that captures it.
proc capture_clock {path_end} {
  return [get_property [get_property $path_end endpoint_clock] full_name]
}

set file [open $reports/final_$corner.rpt w]
foreach {side label} {max setup min hold} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1] {
    dict set worst [capture_clock $path_end] [get_property $path_end slack]
  }
  set total [dict map {clock slack} $worst {expr {0.0}}]
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max 0] {
    set clock [capture_clock $path_end]
    if {![dict exists $total $clock]} {
      dict set total $clock 0.0
      dict set worst $clock [get_property $path_end slack]
    }
    dict set total $clock [expr {[dict get $total $clock] + [get_property $path_end slack]}]
  }
  foreach clock [lsort [dict keys $worst]] {
    puts $file [format "%s %-5s %-12s WNS %8.2f ps  TNS %10.2f ps" $corner $label $clock \
      [dict get $worst $clock] [dict get $total $clock]]
  }
  puts $file [format "%s %-5s %-12s WNS %8.2f ps  TNS %10.2f ps" $corner $label all \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
}

# CLOCK ARRIVALS
# The partitions' registers stand at their pin's arrival plus their own insertion delay from the
# partition's final report.
set insertion ""
set summary [open build/dim/reports/final_summary.rpt]
foreach line [split [read $summary] \n] {
  if {[regexp "^$corner mean register arrival (\[0-9.\]+) ps" $line -> insertion]} {
    break
  }
}
close $summary
if {$insertion eq ""} {
  error "no $corner register arrival in build/dim/reports/final_summary.rpt"
}

set core_mean [mean_clock_arrival clk_core]
foreach clock {clk_core clk_axi clk_ref} {
  puts $file [format "%s mean register arrival %-8s %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set times [lmap time [dict values $pins] {expr {[lindex $time 1] * 1e12}}]
  puts $file [format "%s %-8s register arrival %.1f to %.1f ps" $corner $clock \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set pin [sta::find_pin [$inst getName]/clk]
  # One corner is loaded, so the arrival is the only scene's.
  set pin_time [expr {[lindex [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk_core] 1] * 1e12}]
  puts $file [format "%s %s clock pin %.1f ps, registers %.1f ps, %+.1f ps from the top's mean" $corner \
    [$inst getName] $pin_time [expr {$pin_time + $insertion}] [expr {$pin_time + $insertion - $core_mean}]]
}

# FORWARDED CLOCKS
# Each forwarded clock, a generated clock on its port, is compared with the mean arrival at the
# registers of its master, which the port budgets count from.
foreach {port clock} {clk_core_out clk_core clk_axi_out clk_axi} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $port] vertices] 0] rise]
  if {![dict exists $times $port]} {
    error "no $port arrival at its port"
  }
  set time [expr {[lindex [dict get $times $port] 1] * 1e12}]
  puts $file [format "%s forwarded %-12s %.1f ps, %+.1f ps from the mean %s register arrival" $corner $port \
    $time [expr {$time - [mean_clock_arrival $clock]}] $clock]
}

# THRESHOLD VOLTAGES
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
# The supply grid is hidden, since it would cover the cells.
if {$corner eq "ss"} {
  tee -quiet -file $reports/final_area.rpt {report_design_area}
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $reports/final.png
}
