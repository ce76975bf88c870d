# Global route of the top's clock nets alone, every other signal net held back as special
read_db $::env(ODB)
set block [ord::get_db_block]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal3-TopMetal1
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4-TopMetal1 0.05
set kept 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[string match clknet* [$net getName]] || [string match clock_trunk* [$net getName]]} { incr kept; continue }
  $net setSpecial
}
puts "clock nets kept: $kept"
global_route -verbose
write_guides $::env(GUIDE)
