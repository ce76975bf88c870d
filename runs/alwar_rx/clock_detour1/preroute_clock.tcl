# Clock pre-route trial, step 1: the clock nets alone, global and detailed route, signal nets held back as special
read_db $::env(ODB)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
set signals {}
set clocks {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[string match clknet* [$net getName]] || [string match clock_trunk* [$net getName]]} { lappend clocks $net; continue }
  $net setSpecial
  lappend signals $net
}
puts "signal nets held back: [llength $signals], clock nets [llength $clocks]"
pin_access
global_route
detailed_route -verbose 0
puts "clock nets routed"
write_db $::env(STEP1_DB)
