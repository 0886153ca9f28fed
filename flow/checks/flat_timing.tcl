set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set platform $::env(PLATFORM)
file mkdir $out
set summary [open $out/summary.txt w]
fconfigure $summary -buffering line

proc require {path} {
  if {![file exists $path]} {
    puts "FLAT ERROR missing $path"
    exit 1
  }
}

# LIBERTY
# One corner a session. The partitions are read as netlists, never as their Liberty views.
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, and in shift
# test_mode holds the root gate's and the AXI gate's, so nothing behind them would be timed, and the
# port budgets' reference register, picked by its clock arrival when the SDC is read, would be one of the
# few ahead of the gates (118 ps at FF, against 360 ps at the detector pin registers). In shift the sequential views are read
# from copies made here, with the gates' enable condition taken off their clock arc, so that a held-open
# gate passes the clock as it does in silicon.
set kit_corner [string toupper $corner]
set gate_condition {when : "(ENA) + (!ENA * SE)";}
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_2\[12\]*.lib*]
    if {[llength $found] == 0} {
      puts "FLAT ERROR no $group $flavour Liberty at $kit_corner"
      exit 1
    }
    set lib [lindex [lsort $found] 0]
    if {$group eq "SEQ" && $::env(FLAT_MODE) eq "shift"} {
      set text [exec zcat -f $lib]
      set pattern "^\\s*[string map {( \\( ) \\) * \\* + \\+} $gate_condition]\\s*$"
      if {[regsub -all -line $pattern $text {} text] == 0} {
        puts "FLAT ERROR no clock gate enable condition found in $lib"
        exit 1
      }
      set lib $out/[file rootname [file tail $lib]].lib
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $lib
  }
}
foreach lib $::env(FLAT_LIBERTY) {
  require $lib
  read_liberty $lib
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
  require $netlist
  read_verilog $netlist
}
link_design $::env(FLAT_DESIGN)

# A leaf instance without a Liberty cell is a black box that OpenSTA times as nothing.
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {![get_property $inst is_hierarchical] && [get_property $inst liberty_cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
puts $summary "unlinked [llength $unlinked] [lrange $unlinked 0 4]"

# PARASITICS
foreach {path spef} $::env(FLAT_SPEFS) {
  require $spef
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# CONSTRAINTS
require $::env(FLAT_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]


# ANNOTATION
# Drivers of nets without loads, such as the tree's dummy loads, carry no parasitics and are left out.
# Past the first 2000 names every driver counts as unannotated, since the run fails either way.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set unannotated {}
set loadless 0
set file [open $out/annotation.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(\S+)\s*$} $line -> name] && [llength $unannotated] + $loadless >= 2000} {
    lappend unannotated $name
  } elseif {[regexp {^\s*(\S+)\s*$} $line -> name] && ![string match Found* $line]} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "NULL" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0)} {
      incr loadless
    } else {
      lappend unannotated $name
    }
  }
}
close $file
puts $summary "unannotated [llength $unannotated] loadless $loadless [lrange $unannotated 0 4]"

# UNCONSTRAINED ENDPOINTS
# An output port that a generated clock is defined on is a forwarded clock, clk_core_out and clk_axi_out,
# which carry no data budget (the plan's port budgets), so it is no unconstrained data endpoint.
set skipped {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_ports -quiet [get_full_name $source]] ne "" && [get_property $clock is_generated]} {
      lappend skipped [get_full_name $source]
    }
  }
}
puts $summary "forwarded [llength $skipped] $skipped"
check_setup -verbose -unconstrained_endpoints > $out/unconstrained.rpt
set unconstrained {}
set file [open $out/unconstrained.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name] && $name ni $skipped} {
    lappend unconstrained $name
  }
}
close $file
puts $summary "unconstrained [llength $unconstrained] [lrange $unconstrained 0 4]"

# SLACK BY PATH GROUP
proc slack_ps {path_end} {
  return [format "%.2f" [expr {[sta::time_ui_sta [get_property $path_end slack]] * 1e12}]]
}

foreach {side label} {max setup min hold} {
  foreach group [sta::path_group_names] {
    set worst [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1]
    if {[llength $worst] == 0} {
      continue
    }
    # A search frees the path ends of the one before, so each is read at once.
    set worst [slack_ps [lindex $worst 0]]
    # TNS counts at most 10000 failing endpoints a group, which keeps a badly broken run short.
    set failing [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path_end $failing {
      set total [expr {$total + [slack_ps $path_end]}]
    }
    puts $summary [format "%s {%s} wns %s tns %.2f failing %d" $label $group $worst $total [llength $failing]]
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end \
    > $out/${label}_ends.rpt
  report_checks -path_delay $side -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
    > $out/${label}_paths.rpt
}

# PARTITION BOUNDARIES
# Paths into and out of each partition instance, judged at their worst and reported in full.
foreach inst $::env(FLAT_INSTANCES) {
  foreach {direction label} {input in output out} {
    set pins [get_pins -quiet $inst/* -filter "direction == $direction"]
    if {[llength $pins] == 0} {
      puts "FLAT ERROR no $direction pins on $inst"
      exit 1
    }
    set line "boundary $inst $label"
    foreach {side check} {max setup min hold} {
      set worst [find_timing_paths -path_delay $side -through $pins -group_path_count 1]
      append line " $check [expr {[llength $worst] ? [slack_ps [lindex $worst 0]] : {none}}]"
      report_checks -path_delay $side -through $pins -group_path_count 1 -fields {slew capacitance fanout} \
        -digits 1 >> $out/boundary_${check}.rpt
    }
    puts $summary $line
  }
}

puts $summary "end"
close $summary
