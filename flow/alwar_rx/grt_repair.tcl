# Repair with global-route parasitics, ahead of the detailed route (PRE_DETAIL_ROUTE_TCL)
#
# The global-route stage times its own repairs with placement parasitics (clock_preroute.tcl), so
# it sees no detour. In rel-10 a sg13g2_buf_1 drove one load 895 um away along the band; its
# placement estimate was 176 fF, its global route ran round the map memory (81 guides, over
# 1.6 mm), and sign-off extracted 591 fF and 2.56 ns, on the worst path of the routed top
# (-1.115 ns; 15 pins over the capacitance limit, runs/alwar_rx/release10.rst).
# The detailed route's session loads the global-route database afresh, and there the router loads
# every net's guide from it, the clock nets' guides of their pre-route included, so every net can
# be timed with global-route parasitics (as grt_probe.tcl does). Here slew, capacitance and fanout
# are repaired, then setup, then hold with the setup slack kept that hold_repair.tcl keeps, each
# inside an incremental global route of its own and legalized before it. On rel-10's global-route
# database this took setup from -0.539 ns (TNS -5.94 ns) to +0.041 ns (TNS 0) at global route,
# re-timed in a new session of the written database, and hold from -0.031 to +0.090 ns.
if {![grt::have_routes]} {
  utl::error FLW 680 "The global-route database has no usable guides; the repair cannot time it."
}
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach variable {CAP_MARGIN SLEW_MARGIN HOLD_SLACK_MARGIN ALWAR_RX_HOLD_SETUP_MARGIN} {
  if {![info exists ::env($variable)]} {
    utl::error FLW 681 "$variable is not set."
  }
}

proc ::alwar_grt_report {label} {
  estimate_parasitics -global_routing
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 682 [format "%s: setup %.3f ns, TNS %.3f ns, hold %.3f ns (global-route parasitics)." \
    $label $setup $tns $hold]
}

proc ::alwar_grt_step {name body} {
  global_route -start_incremental
  uplevel #0 $body
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_$name.rpt
  ::alwar_grt_report "after $name"
}

::alwar_grt_report "before repair"
::alwar_grt_step design {
  repair_design -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN) -verbose
}
# The setup repair keeps 0.1 ns in hand against what the global route still leaves out (coupling
# and the detailed route's own detours); on rel-10's database it ended at +0.041 ns with that
# margin and at -0.018 ns without.
# No buffer is removed inside an incremental global route: the router merges the two nets' routes
# then, and on rel-11's top that stopped the global-route stage with GRT-0013.
::alwar_grt_step setup {
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -verbose
}
::alwar_grt_step hold {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -setup_margin $::env(ALWAR_RX_HOLD_SETUP_MARGIN) -verbose
}
check_placement -verbose
global_connect

# The detailed route loads no guide at all while any net with two or more pins lacks one.
set missing 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net isConnectedByAbutment] || [$net getTermCount] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    incr missing
  }
}
if {$missing > 0} {
  utl::error FLW 683 "$missing nets have no global route after the repair."
}
utl::info FLW 684 "Every net has a global route after the repair."
