# Memory and partition clocks, gate delays and timing repair after the tree

set block [ord::get_db_block]
set trunk_end [$block findNet $::clock_trunk_end]

# Memory clocks
# Each memory gets a leaf buffer of its own, a copy of the ungated tree's leaf buffer nearest to
# its pin, fed from the same net. The memories are then clocked with the flops that take their
# read data, and no leaf gets a ninth load.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {![string match clknet_leaf_*_$::clock_trunk_end* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
set count 0
foreach pin $::memory_clock_pins {
  lassign $pin name terminal
  set iterm [[$block findInst $name] findITerm $terminal]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set chosen $leaf
    }
  }
  set buffer [odb::dbInst_create $block [$chosen getMaster] memory_clock_buffer$count]
  set net [odb::dbNet_create $block memory_clock_net$count]
  $net setSigType CLOCK
  $buffer setLocation {*}[$chosen getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$chosen findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  incr count
  utl::info FLW 511 "$name/$terminal beside [$chosen getName], [expr {$best / 1000.0}] um from it."
}

# Result pins
# A register beside an output pad also drives its own hold mux and the next flop of its scan
# chain, which can lie far away. Those loads go behind a buffer, so every pad is driven over the
# same short net. Left alone, the scan neighbour's wire gave res_data[3] 0.21 pF against 0.09 pF
# on res_data[0], and 1.0 ns more into the pad at the slow corner.
set fanout_master [[ord::get_db] findMaster sg13g2_buf_2]
set count 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Q]
  if {![[$inst getMaster] isSequential] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set pad_loads 0
  set others {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isPad]} {
      incr pad_loads
    } else {
      lappend others $iterm
    }
  }
  if {!$pad_loads || ![llength $others]} {
    continue
  }
  set buffer [odb::dbInst_create $block $fanout_master pad_register_fanout$count]
  set fanout [odb::dbNet_create $block pad_register_fanout_net$count]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $fanout
  foreach iterm $others {
    $iterm disconnect
    $iterm connect $fanout
  }
  incr count
}
utl::info FLW 512 "$count registers beside output pads drive their other loads through a buffer."

# Partition branches
# A tree of its own from the trunk's end to the four partition pins, built as a mirrored H: the
# root west of the map on the floorplan's axis of symmetry, one buffer in each channel beside the
# map, and one above or below each pin, where the 40 um channel along the partitions carries the
# long runs. Every branch has the same buffers at the same distances, so the four pins see the same
# delay however the band routes. The nets get a wide rule and the tree builder and repair leave
# them alone.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set axis_y 1364.58
set centre_x 2180.64
set half_span 900.0
set channel_offset 261.0
set map_offset 90.78

proc place_branch_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [ord::microns_to_dbu [expr {round($x / 0.48) * 0.48}]] [row_at [ord::microns_to_dbu $y]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::partition_branch_nets $output
  lappend ::partition_branch_cells $inst
  return $output
}
set ::partition_branch_nets {}
set ::partition_branch_cells {}

set root [place_branch_buffer partition_clock_root $buffer_master [expr {$centre_x - 140.64}] $axis_y $trunk_end]
foreach side {south north} sign {-1 1} {
  set middle [place_branch_buffer partition_clock_$side $buffer_master $centre_x \
    [expr {$axis_y + $sign * $map_offset}] $root]
  foreach pin $::partition_clock_pins {
    lassign $pin name terminal
    set iterm [[$block findInst $name] findITerm $terminal]
    lassign [$iterm getAvgXY] found x y
    if {($y > [ord::microns_to_dbu $axis_y]) != ($sign > 0)} {
      continue
    }
    set leaf_x [expr {[ord::dbu_to_microns $x] < $centre_x ? $centre_x - $half_span : $centre_x + $half_span}]
    set leaf [place_branch_buffer partition_clock_$name $buffer_master $leaf_x \
      [expr {$axis_y + $sign * $channel_offset}] $middle]
    $iterm connect $leaf
    utl::info FLW 513 [format "%s/%s at (%.2f, %.2f), its branch buffer at (%.2f, %.2f)." $name $terminal \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $leaf_x [expr {$axis_y + $sign * $channel_offset}]]
  }
}

# Timing with the tree
# Port budgets follow the built tree, so the constraints are read again. The forwarded clock's
# stand-in latency from before the tree is dropped first.
set ::clock_tree_built 1
unset_clock_latency -source [get_clocks out_clk]
read_sdc $::env(ALWAR_RX_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] lane_clocks.tcl]

# Wide rule on the trunk and the branches
# Double width on Metal3 to Metal5 only, where the trunk runs, and double spacing on every layer.
# At double width on Metal2 and TopMetal1 the router left same-net notches at a clock buffer's pin
# and on a short TopMetal1 stub, which sign-off's routing check counted as spacing violations (four,
# the same in place-7c and rel-5); rerouted with this rule they were gone (trunk-ndr-1,
# runs/alwar_rx/trunk_rule1.rst).
create_ndr -name clock_wide -width {Metal3 *2 Metal4 *2 Metal5 *2} -spacing *2
foreach net [concat $::partition_branch_nets [list $trunk_end]] {
  $net setNonDefaultRule [$block findNonDefaultRule clock_wide]
}
foreach inst [$block getInsts] {
  if {[string match clock_trunk* [$inst getName]]} {
    [[$inst findITerm X] getNet] setNonDefaultRule [$block findNonDefaultRule clock_wide]
  }
}
# global_connect leaves cells under set_dont_touch unconnected, so they are tied first.
global_connect
set_dont_touch [get_cells {partition_clock_* clock_trunk*}]

write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Timing repair
# With both corners in one session the forwarded clock takes the fast corner's latency against
# the slow corner's data, and the repair chases misses that do not exist. The result pins are
# judged one corner at a time instead (report_clock.tcl) and left out of the flow's repair.
set_false_path -to [get_ports {res_data* res_valid}]
estimate_parasitics -placement
source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose

# Supply pins of the tree and repair cells
global_connect
