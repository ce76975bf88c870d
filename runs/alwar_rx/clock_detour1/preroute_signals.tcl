# Clock pre-route trial, step 2: the signal nets routed with the routed clock nets held as special
read_db /tmp/clock_preroute.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
set clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[string match clknet* [$net getName]] || [string match clock_trunk* [$net getName]]} {
    lappend clocks $net
  } elseif {[$net isSpecial]} {
    $net clearSpecial
  }
}
puts "clock nets held: [llength $clocks]"
pin_access
foreach net $clocks { $net setSpecial }
global_route -congestion_iterations 100 -congestion_report_file /tmp/preroute_full_congestion.rpt -verbose
foreach net $clocks { $net clearSpecial }
write_db /tmp/preroute_full_grt.odb
detailed_route -output_drc /tmp/preroute_full_drc.rpt -verbose 1
write_db /tmp/preroute_full_routed.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef /tmp/preroute_full.spef
