# Antenna repair after the top's detailed route (POST_DETAIL_ROUTE_TCL; the flow's own repair loop
# is skipped for the top, see the route rule in rules.mk)
#
# The flow's loop stopped in its first repair, after 3 h 33 min of detailed routing had ended clean,
# with GRT-0183 (heap underflow during 3D maze routing) right after GRT-0273 on the non-default rule
# of the partition clock's trunk (rel-3-route-4). The same loop runs here with the clock nets'
# non-default rules taken off first, as the closing rounds already do for their incremental route
# (eco.tcl): wires that stay keep their width, and a net routed again takes the default rule.
# The routed database is written before the repair, so that a repair that fails can be taken up
# again from it without a new detailed route.

orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 620 "Antenna repair: non-default rule taken off $ndr_nets nets."

# Should the repair stop again, the routed database from before it goes on as the stage's result,
# with its antenna violations listed in drt_antennas_routed.log; the closing rounds' own repair
# loop (eco.tcl) then takes them up.
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_routed.log
set iterations 1
set failed [catch {
  if {[repair_antennas]} {
    detailed_route {*}$::all_args
  }
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$::all_args
    incr iterations
  }
} message]
if {$failed} {
  utl::warn FLW 622 "Antenna repair stopped in round $iterations ($message); the routed database\
 from before the repair is the stage's result, its antenna violations are in drt_antennas_routed.log."
  file copy -force $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_route.odb
  exit 0
}
utl::info FLW 621 "Antenna repair: $iterations rounds."
