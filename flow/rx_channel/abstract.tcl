# timing view and abstract of the routed partition, one corner a session
# With several corners loaded, write_timing_model gives every view the slow clock-to-output, so the
# make target runs this once for each corner. The constraints are read without input drivers.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
set ::env(RX_CHANNEL_VIEWS) 1
read_sdc $::env(RX_CHANNEL_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off's extraction of this layout at the view's corner (slow_1p08V_125C.spef and so on)
set corner $::env(CORNERS)
set spef [glob -nocomplain $::env(VIEW_PARASITICS)/${corner}_*.spef]
if {[llength $spef] != 1} {
  puts "abstract: FAIL no single $corner extraction in $::env(VIEW_PARASITICS): $spef"
  exit 1
}
read_spef $spef
# Every loaded driver must carry them. The clock tree's dummy loads drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  puts "abstract: FAIL cannot read the parasitic annotation report"
  exit 1
}
set missing {}
set section ""
foreach line [split $annotation "\n"] {
  if {[string match "Found*unannotated drivers*" $line]} {
    set section [expr {[string match "*partially*" $line] ? "partial" : "none"}]
    continue
  }
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} { set pin [sta::get_port_pin [get_ports $name]] }
  if {$pin eq ""} {
    puts "abstract: FAIL cannot find driver $name of the annotation report"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$section eq "partial" || ($net ni {"" NULL}
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "abstract: FAIL [llength $missing] loaded drivers without full parasitics in $spef: $missing"
  exit 1
}
puts "abstract: parasitics $spef on every loaded driver ($listed unloaded ones without)"

# Input transition
# write_timing_model takes setup arcs at the -max input transition and hold arcs at the -min one,
# as one figure each. The top drives the pins through its own wires and buffers, so setup is taken
# at the slowest edge that the views allow (the max_transition below) and hold at a sharp edge.
set input_slew $::env(VIEW_INPUT_SLEW)
set_input_transition -max $input_slew [all_inputs -no_clocks]
set_input_transition -min 0.0 [all_inputs -no_clocks]

# The model counts the clock's latency inside the partition, not in front of it.
set_clock_latency -source 0 [all_clocks]
report_clock_latency

set view $::env(RESULTS_DIR)/rx_channel_$corner.lib
write_timing_model -scene $corner $view

# Each input pin states the transition its setup arcs were taken at, so that the top's repair and
# sign-off hold the top's wires to it.
set stream [open $view]
set lines [split [read $stream] "\n"]
close $stream
set data_inputs [lmap port [all_inputs -no_clocks] { get_full_name $port }]
set output {}
set pin ""
set stated {}
foreach line $lines {
  lappend output $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> name]} { set pin $name; continue }
  if {$pin in $data_inputs && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend output "${indent}max_transition : $input_slew;"
    lappend stated $pin
  }
  if {[regexp {direction :} $line]} { set pin "" }
}
if {[lsort $stated] ne [lsort $data_inputs]} {
  puts "abstract: FAIL max_transition stated on [llength $stated] of [llength $data_inputs] data inputs of $view"
  exit 1
}
set stream [open $view w]
puts -nonewline $stream [join $output "\n"]
close $stream
puts "abstract: $corner view, setup arcs at $input_slew ns input transition, stated on [llength $stated] data inputs"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/rx_channel.lef
}

# antenna areas of the pins
# write_abstract_lef states no antenna areas, so the top's antenna repair would see neither the
# gates behind an input pin nor the driver of an output. Each pin gets the gate area of the cells
# on its net and the diffusion area of its driver, as the cells' LEF gives them.
if {$corner eq "slow"} {
  set areas {}
  set stream [open $::env(SC_LEF)]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind value]} {
      set key [list $master $pin $kind]
      if {![dict exists $areas $key] || [dict get $areas $key] < $value} { dict set areas $key $value }
    }
  }
  close $stream

  set pin_areas {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      foreach kind {GATE DIFF} {
        set key [list [$master getName] [[$iterm getMTerm] getName] $kind]
        if {[dict exists $areas $key]} {
          set [string tolower $kind] [expr {[set [string tolower $kind]] + [dict get $areas $key]}]
        }
      }
    }
    dict set pin_areas [$port getName] [list $gate $diff]
  }

  set path $::env(RESULTS_DIR)/rx_channel.lef
  set stream [open $path]
  set lines [split [read $stream] "\n"]
  close $stream
  set output {}
  set pin ""
  foreach line $lines {
    lappend output $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
    if {$pin ne "" && [regexp {^\s*USE\s+SIGNAL\s*;} $line] && [dict exists $pin_areas $pin]} {
      lassign [dict get $pin_areas $pin] gate diff
      if {$diff > 0} { lappend output [format "    ANTENNADIFFAREA %.4f ;" $diff] }
      if {$gate > 0} {
        lappend output "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.4f ;" $gate]
      }
      set pin ""
    }
  }
  set stream [open $path w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  puts "abstract: antenna areas on [dict size $pin_areas] pins"
}
