# Clock pre-route trial, step 2: the signal nets routed round the routed clock nets, which are held as special
read_db $::env(STEP1_DB)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.40
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
set keep_special {}
foreach name [split [string trim [exec cat $::env(SPECIAL_LIST)]] \n] { dict set keep_special $name 1 }
set clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[string match clknet* [$net getName]] || [string match clock_trunk* [$net getName]]} {
    lappend clocks $net
  } elseif {[$net isSpecial] && ![dict exists $keep_special [$net getName]]} {
    $net clearSpecial
  }
}
puts "clock nets held: [llength $clocks]"
pin_access
foreach net $clocks { $net setSpecial }
global_route -congestion_iterations 100 -congestion_report_file $::env(OUT)_congestion.rpt -verbose
foreach net $clocks { $net clearSpecial }
write_db $::env(OUT)_grt.odb
detailed_route -output_drc $::env(OUT)_drc.rpt -verbose 1
write_db $::env(OUT)_routed.odb
