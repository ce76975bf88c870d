# Clock balance of gated registers and partitions against the top's register tree

# The targets are set at the slow corner. A gated register should see the mean latency of the
# ungated ones, and a partition's registers (its pin plus the inner latency that its view gives
# as the clock tree path) the same mean.

# Slow-corner latency of a clock pin's rising edge
proc ::slow_latency {pin} {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [sta::time_sta_ui [dict get $arrival core_clk slow]]
}

# Clock gate that a clock net hangs from, or "" on the ungated tree
proc ::gate_of {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getName] eq "sg13g2_slgcp_1"} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

# Mean latency of the ungated registers and of each gate's registers
proc ::latency_means {} {
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sums {}
  set roots {}
  dict for {pin corners} [dict get $latencies core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match scan_lockup* [[$iterm getInst] getName]]} {
      continue
    }
    set net [$iterm getNet]
    set key [$net getName]
    if {![dict exists $roots $key]} {
      dict set roots $key [::gate_of $net]
    }
    set group [dict get $roots $key]
    dict lappend sums $group [sta::time_sta_ui [dict get $corners slow]]
  }
  return [dict map {group values} $sums {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
  }]
}

# Inner latency of the partition at the slow corner, midway between its clock tree paths
proc ::inner_latency {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[string match *rx_channel* $lib]} {
      set in [open $lib]
      set text [read $in]
      close $in
    }
  }
  set start [string first {pin("core_clk")} $text]
  set block [string range $text $start [expr {$start + 2000}]]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"" $block -> time
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Delay cells of about 0.2 ns at the slow corner (with their wire), inserted after a driver pin
# and ahead of all its loads. insert_buffer crashes when it has to invent the names itself, and
# adds a number to those it is given, so each new cell is found again as the loads' driver.
proc ::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
}

proc ::add_delay {pin_name count} {
  set driver [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [[$driver getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set loads [get_pins -of_objects [get_nets [[$driver getNet] getName]] -filter "direction == input"]
    set first [sta::sta_to_db_pin [lindex $loads 0]]
    set number [incr ::clock_delay_count]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay$number -net_name clock_delay_net$number
    set driver [::driver_of [$first getNet]]
  }
}

# The same delay cells ahead of a set of load pins only
proc ::add_delay_ahead {load_names count} {
  set first [sta::sta_to_db_pin [get_pins [lindex $load_names 0]]]
  lassign [[$first getInst] getLocation] x y
  set loads [get_pins $load_names]
  for {set index 0} {$index < $count} {incr index} {
    set number [incr ::clock_delay_count]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay$number -net_name clock_delay_net$number
    set driver [::driver_of [$first getNet]]
    set loads [get_pins [[$driver getInst] getName]/A]
  }
}
set ::clock_delay_count 0

set step 0.2
set means [::latency_means]
set target [dict get $means ""]
set inner [::inner_latency]
utl::info FLW 521 [format "Ungated registers %.3f ns, partition inner latency %.3f ns." $target $inner]

# Partitions against the top
# The four branches are built alike, so they get one correction: cells ahead of the partition
# tree's root when the partitions are early, or delay cells ahead of the top's own tree when they
# are late. Early partitions take delay cells of about 0.2 ns and, for a last step under 0.15 ns, a
# buffer (0.14 ns on rel-15's placement), until they are less than 0.05 ns early. The gated
# registers are balanced afterwards against the result.
#
# Two allowances come from sign-off's extraction of rel-15's routed layout at slow. The
# partitions' registers arrived 0.245 ns earlier against the top's ungated registers than this
# estimate said (estimate 4.545 against 4.495 ns, extraction 4.165 ns in the middle of their span
# against 4.375 ns), mostly on the branches' long wires, which carry a double-width rule that the
# placement estimate does not know. And the top's ungated registers spread further late than
# early (4.002 to 4.523 ns about their mean of 4.375 ns), so the partitions are aimed 0.11 ns
# before that mean to centre their span in the top's.
set branch_allowance 0.245
set centre_allowance 0.11
proc ::partition_offset {target inner} {
  set pin_latencies {}
  foreach pin $::partition_clock_pins {
    lassign $pin name terminal
    lappend pin_latencies [::slow_latency [get_pins $name/$terminal]]
  }
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_latencies] / [llength $pin_latencies]}]
  utl::info FLW 523 [format "Partition pins at %.3f to %.3f ns, registers at %.3f ns." \
    [tcl::mathfunc::min {*}$pin_latencies] [tcl::mathfunc::max {*}$pin_latencies] [expr {$pin_mean + $inner}]]
  return [expr {$target - $inner - $pin_mean}]
}

set offset [::partition_offset [expr {$target - $centre_allowance}] [expr {$inner - $branch_allowance}]]
if {$offset > 0.05} {
  for {set cells 0} {$offset > 0.05 && $cells < 12} {incr cells} {
    set cell [expr {$offset > 0.15 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    set number [incr ::clock_delay_count]
    set root [sta::sta_to_db_pin [get_pins partition_clock_root/A]]
    lassign [[$root getInst] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins partition_clock_root/A] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay$number -net_name clock_delay_net$number
    estimate_parasitics -placement
    sta::find_timing_cmd 1
    set offset [::partition_offset [expr {$target - $centre_allowance}] [expr {$inner - $branch_allowance}]]
  }
  utl::info FLW 526 [format "%d cells ahead of the partition tree, %.3f ns left." $cells $offset]
} elseif {$offset < -0.1} {
  set count [expr {int(round(-$offset / $step))}]
  set loads {}
  foreach load [get_pins -of_objects [get_nets $::clock_trunk_end] -filter "direction == input"] {
    if {[get_full_name $load] ne "partition_clock_root/A"} {
      lappend loads [get_full_name $load]
    }
  }
  ::add_delay_ahead $loads $count
  utl::info FLW 526 [format "%d delay cells ahead of the top's tree." $count]
}
set means [::latency_means]
set target [dict get $means ""]

# Gated registers
# The delay goes after the gate, so the gate itself is clocked with the flops that drive its
# enable. Ahead of the gate it broke the gating check, and the hold repair then loaded the enable
# nets with delay cells that cost 4.6 ns of setup after routing.
dict for {gate mean} $means {
  if {$gate eq ""} {
    continue
  }
  set count [expr {int(round(($target - $mean) / $step))}]
  if {$count > 0} {
    ::add_delay "$gate/GCLK" $count
  }
  utl::info FLW 522 [format "%s registers at %.3f ns, %d delay cells." $gate $mean $count]
}

# Result
set means [::latency_means]
dict for {gate mean} $means {
  utl::info FLW 524 [format "After balancing: %s registers at %.3f ns." \
    [expr {$gate eq "" ? "ungated" : $gate}] $mean]
}
foreach pin $::partition_clock_pins {
  lassign $pin name terminal
  set latency [::slow_latency [get_pins $name/$terminal]]
  utl::info FLW 525 [format "After balancing: %s registers at %.3f ns (pin %.3f ns)." \
    $name [expr {$latency + $inner}] $latency]
}
