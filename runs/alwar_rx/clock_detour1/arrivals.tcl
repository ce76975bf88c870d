# Clock arrival of every top register at its pin, with the cell and the leaf buffer that drives it
set report clock_dump
source scripts/reports/flat_design.tcl
set out [open $::env(DUMP) w]
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[string match u_chan* $name]} continue
  set arrival [get_property $pin arrival_max_rise]
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set driver [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  puts $out "$arrival $name $ref $driver"
}
close $out
