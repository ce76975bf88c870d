# Clock path of each named register pin back to the clock port, with the arrival at each buffer
set report clock_trace
source scripts/reports/flat_design.tcl
foreach name $::env(PINS) {
  puts "== $name"
  set pin [get_pins $name]
  while {1} {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} { puts "  port or none: [get_full_name $net]"; break }
    set driver [lindex $drivers 0]
    set cell [get_cells -of_objects $driver]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    puts [format "  %7.3f %-55s %-18s fanout %d" [get_property $driver arrival_max_rise] [get_full_name $cell] [get_property $cell ref_name] $fanout]
    set input ""
    foreach p [get_pins -of_objects $cell] {
      if {[get_property $p direction] eq "input" && [get_property $p lib_pin_name] in {A CLK p2c_in PAD}} { set input $p }
    }
    if {$input eq ""} { foreach p [get_pins -of_objects $cell] { if {[get_property $p direction] eq "input"} { set input $p; break } } }
    if {$input eq ""} break
    set pin $input
  }
}
