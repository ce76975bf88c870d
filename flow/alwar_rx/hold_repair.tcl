# Setup repair, then hold repair that keeps setup slack in hand
#
# The flow repairs hold in the same call as setup, with the setup margin of the setup repair (0).
# A hold delay cell may then take a path's setup slack down to zero at the stage's estimate. At
# the memories' write pins the short and the long paths of the bank add share their last gates,
# and the delay cells went there: five sg13g2_dlygate4sd3_1 (3.5 ns at slow) on one bank path after
# global route (runs/alwar_rx/grt_parasitics.rst). Routing and extraction then take more than the
# slack that was left. Hold repair here may not take a path below ALWAR_RX_HOLD_SETUP_MARGIN of
# setup slack, so that the delay goes on the short branches, or stays for the closing rounds; after
# the tree it took the banks' write data from +0.089 to +0.481 ns (exp13, try1 against try2).
proc ::alwar_rx_repair_timing {args} {
  if {![info exists ::env(ALWAR_RX_HOLD_SETUP_MARGIN)]} {
    utl::error FLW 530 "ALWAR_RX_HOLD_SETUP_MARGIN is not set."
  }
  ::alwar_rx_flow_repair_timing_helper -setup {*}$args
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -setup_margin $::env(ALWAR_RX_HOLD_SETUP_MARGIN) -verbose
}

# The flow's repair_timing_helper (OpenROAD-flow-scripts util.tcl) stays reachable under its own
# name, and the global route's call of repair_timing_helper comes here.
if {![llength [info commands ::alwar_rx_flow_repair_timing_helper]]} {
  rename ::repair_timing_helper ::alwar_rx_flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::alwar_rx_repair_timing {*}$args
  }
}
