source flow/openroad/load.tcl

# HARDENED BLOCKS AND BLACK BOXES
foreach corner $corners {
  set corner_args [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach view [concat [list $partition_libs] $black_box_libs] {
    read_liberty {*}$corner_args [format $view $corner]
  }
}


# BUDGETS IN TWO-CORNER SESSIONS
# With both corners loaded a generated clock's latency mixes them, so the forwarded clocks cannot be the
# detector and AXI budgets' reference there. Such sessions count these budgets from the mean register
# arrival instead, to which the tree brings clk_core_out, once the SDC is read; one-corner sessions and
# sign-off keep the forwarded clocks.
proc budgets_from_mean {} {
  set core [at_mean_arrival clk_core]
  set axi [at_mean_arrival clk_axi]
  foreach {ports reference budget} [list [get_ports det_*] $core $::detector_budget \
                                       $::axi_inputs $axi $::axi_budget] {
    set_input_delay {*}$reference -max $budget $ports
    set_input_delay {*}$reference -min 0 $ports
  }
  foreach {ports reference budget} [list [get_ports upd_*] $core $::detector_budget \
                                       $::axi_outputs $axi $::axi_budget] {
    set_output_delay {*}$reference -max $budget $ports
    set_output_delay {*}$reference -min 0 $ports
  }
}
