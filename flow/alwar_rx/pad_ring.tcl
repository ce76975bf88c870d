# Pad ring and partition placement for alwar_rx

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
foreach {name box} [list die $die core $core] {
  foreach edge {xMin yMin xMax yMax} {
    set ${name}_$edge [expr {double([$box $edge]) / $dbu}]
  }
}

# Partitions
# The lane pads line up with the partitions' lane pins, so the partitions are placed here
# rather than with the memories.
set west_strip 40.0
set south_strip 40.0
set north_strip 40.0
set channel 40.0

set partition_master [[$block findInst u_chan0] getMaster]
set part_width [expr {double([$partition_master getWidth]) / $dbu}]
set part_height [expr {double([$partition_master getHeight]) / $dbu}]

# Origins on the routing grid (0.48 um across, 0.42 um up), so that the partitions' pins
# line up with the top's tracks.
set west_x [expr {ceil(($core_xMin + $west_strip) / 0.48) * 0.48}]
set east_x [expr {floor(($west_x + $part_width + $channel) / 0.48) * 0.48}]
set south_y [expr {ceil(($core_yMin + $south_strip) / 0.42) * 0.42}]
set north_y [expr {floor(($core_yMax - $north_strip - $part_height) / 0.42) * 0.42}]

if {$east_x + $part_width > $core_xMax} {
  utl::error FLW 101 "Partitions of $part_width um do not fit the south band of the core."
}

place_macro -macro_name u_chan0 -location [list $west_x $south_y] -orientation R0
place_macro -macro_name u_chan1 -location [list $east_x $south_y] -orientation R0
place_macro -macro_name u_chan2 -location [list $west_x $north_y] -orientation MX
place_macro -macro_name u_chan3 -location [list $east_x $north_y] -orientation MX
foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
  [$block findInst $name] setPlacementStatus FIRM
}

# Keep-outs
# The strips along the core edge beside the partitions carry the lane fan-in and the core_clk
# trunk, and the channel between two partitions only wires. Soft blockages keep global
# placement out of them while buffers and the tree may still go there.
set part_east [expr {$east_x + $part_width}]
set south_top [expr {$south_y + $part_height}]
foreach region [list \
  [list $core_xMin $core_yMin $core_xMax $south_y] \
  [list $core_xMin [expr {$north_y + $part_height}] $core_xMax $core_yMax] \
  [list $core_xMin $south_y $west_x $south_top] \
  [list $core_xMin $north_y $west_x [expr {$north_y + $part_height}]] \
  [list $part_east $south_y $core_xMax $south_top] \
  [list $part_east $north_y $core_xMax [expr {$north_y + $part_height}]] \
  [list [expr {$west_x + $part_width}] $south_y $east_x $south_top] \
  [list [expr {$west_x + $part_width}] $north_y $east_x [expr {$north_y + $part_height}]]] {
  create_blockage -region $region -soft
}

# IO rows
# Every two pads keep at least 2 um between them for an I/O filler, because the kit's supply
# pads break its rules where they abut another pad.
set seal_ring 70.0
set bond_pad 70.0
set pad_depth 180.0
set ::pad_gap 2.0
set ::pad_width 80.0
set ::pad_pitch [expr {$::pad_width + $::pad_gap}]

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$seal_ring + $bond_pad}]

set row_start [expr {$seal_ring + $bond_pad + $pad_depth}]
set row_end_x [expr {$die_xMax - $row_start}]
set row_end_y [expr {$die_yMax - $row_start}]

# Pads by query
# A signal pad is found through the port net on its pad pin, so instance names are free.
proc pad_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 102 "Port $port not found."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 103 "Port $port has no pad."
}

proc pads_of_master {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Lane pads in the order of the partition pins they feed, each the pad behind that pin's net
proc lane_pads {partition} {
  set pins {}
  foreach iterm [[[ord::get_db_block] findInst $partition] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match adc_* $pin]} {
      continue
    }
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] isPad]} {
        lappend pins [list [lindex [$iterm getAvgXY] 1] [[$other getInst] getName]]
      }
    }
  }
  set names {}
  foreach pin [lsort -integer -index 0 $pins] {
    lappend names [lindex $pin 1]
  }
  return $names
}

proc lane_centre {partition} {
  set sum 0.0
  set count 0
  foreach iterm [[[ord::get_db_block] findInst $partition] getITerms] {
    if {[string match adc_* [[$iterm getMTerm] getName]]} {
      set sum [expr {$sum + [lindex [$iterm getAvgXY] 1]}]
      incr count
    }
  }
  return [expr {$sum / $count / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Pads side by side, centred on a point of the row as far as the limits allow.
# Returns the two outer edges of the group.
proc place_cluster {row names centre low high} {
  set width [expr {[llength $names] * $::pad_pitch}]
  set start [expr {min(max($centre - $width / 2.0, $low), $high - $width)}]
  set first [expr {int(ceil($start + $::pad_gap / 2.0))}]
  set edge $first
  foreach name $names {
    place_pad -row $row -location $edge $name
    set edge [expr {$edge + int($::pad_pitch)}]
  }
  return [list [expr {$first - $::pad_gap / 2.0}] [expr {$edge - $::pad_gap / 2.0}]]
}

# Pads spread evenly between two points of the row
proc place_spread {row names low high} {
  if {![llength $names]} {
    return
  }
  set low [expr {$low + $::pad_gap / 2.0}]
  set high [expr {$high - $::pad_gap / 2.0}]
  set step [expr {($high - $low) / [llength $names]}]
  if {$step < $::pad_pitch} {
    utl::error FLW 105 "No room on $row for [llength $names] pads between $low and $high um."
  }
  set edge [expr {$low + ($step - $::pad_width) / 2.0}]
  foreach name $names {
    place_pad -row $row -location [expr {int(ceil($edge))}] $name
    set edge [expr {$edge + $step}]
  }
}

# Supply pads shared out over gaps of a row in power and ground pairs, each pair to the gap
# with the most room per pad left. A pair keeps its two pads together, so every gap that gets
# one feeds both rails there.
proc place_in_gaps {row names gaps} {
  set counts [lrepeat [llength $gaps] 0]
  set groups [lrepeat [llength $gaps] {}]
  foreach {power ground} $names {
    set best -1
    set best_room 0.0
    for {set i 0} {$i < [llength $gaps]} {incr i} {
      lassign [lindex $gaps $i] low high
      set count [lindex $counts $i]
      if {($count + 2) * $::pad_pitch > $high - $low - $::pad_gap} {
        continue
      }
      set room [expr {($high - $low) / ($count + 2)}]
      if {$room > $best_room} {
        set best $i
        set best_room $room
      }
    }
    if {$best < 0} {
      utl::error FLW 106 "No room left on $row for pads $power and $ground."
    }
    lset counts $best [expr {[lindex $counts $best] + 2}]
    lset groups $best [concat [lindex $groups $best] [list $power $ground]]
  }
  foreach gap $gaps group $groups {
    place_spread $row $group {*}$gap
  }
}

# Supply pads
# A supply pad goes to the side that its instance name gives. Others are dealt out in pairs,
# core supply to west, south and north, and I/O supply to east, south and north.
set supply {east {} west {} south {} north {}}
foreach {power ground sides} {
  sg13g2_IOPadVdd sg13g2_IOPadVss {west south north}
  sg13g2_IOPadIOVdd sg13g2_IOPadIOVss {east south north}
} {
  set index 0
  foreach vdd_pad [pads_of_master $power] vss_pad [pads_of_master $ground] {
    set side [lindex $sides [expr {$index % 3}]]
    regexp {(east|west|south|north)} $vdd_pad -> side
    dict lappend supply $side $vdd_pad $vss_pad
    incr index
  }
}

# South and north rows, west to east
# The lane pads are centred on the lane pins of the partition they face, as far as the row
# allows, so the north lanes mirror the south ones. Supply pads fill the gaps.
foreach {row side west_part east_part corner_ports} {
  IO_SOUTH south u_chan0 u_chan1 {core_clk scan_out[0] scan_out[1]}
  IO_NORTH north u_chan2 u_chan3 {scan_out[4] scan_out[5]}
} {
  set names {}
  foreach port $corner_ports {
    lappend names [pad_of $port]
  }
  lassign [place_cluster $row $names $row_start $row_start $row_end_x] corner_low corner_high
  lassign [place_cluster $row [lane_pads $west_part] [lane_centre $west_part] $corner_high \
    $row_end_x] west_low west_high
  lassign [place_cluster $row [lane_pads $east_part] [lane_centre $east_part] $west_high \
    $row_end_x] east_low east_high
  set gaps [list [list $corner_high $west_low] [list $west_high $east_low] \
    [list $east_high $row_end_x]]
  place_in_gaps $row [dict get $supply $side] $gaps
}

# West row, south to north
# Spread evenly in this order, which puts reset and trigger level with the middle band,
# where their synchronizers are.
set west_supply [dict get $supply west]
set names {}
foreach port {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[2] scan_out[3]} {
  lappend names [pad_of $port]
}
lappend names {*}[lrange $west_supply 0 1]
foreach port {scan_mode rst_n trigger scan_en} {
  lappend names [pad_of $port]
}
lappend names {*}[lrange $west_supply 2 end]
foreach port {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[6] scan_out[7]} {
  lappend names [pad_of $port]
}
place_spread IO_WEST $names $row_start $row_end_y

# East row, south to north
# out_clk sits in the middle of the result pads to even out their routes from the result column.
set names {}
foreach port {spi_sclk spi_cs_n spi_mosi spi_miso} {
  lappend names [pad_of $port]
}
lassign [dict get $supply east] iovdd iovss
lappend names $iovss
for {set bit 0} {$bit < 8} {incr bit} {
  lappend names [pad_of "res_data\[$bit\]"]
}
lappend names [pad_of out_clk] [pad_of res_valid]
for {set bit 8} {$bit < 16} {incr bit} {
  lappend names [pad_of "res_data\[$bit\]"]
}
lappend names $iovdd
place_spread IO_EAST $names $row_start $row_end_y

# Corners, fillers, bond pads
# The pad supplies are joined first, so that the abutted ring takes the chip's supply nets.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners sg13g2_Corner
set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [get_cells [$inst getName]]
  }
}
place_bondpad -bond bondpad_70x70 $pads -offset [list 5.0 [expr {-$bond_pad}]]
remove_io_rows

# Every pad placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && ![$inst isPlaced]} {
    utl::error FLW 104 "Pad [$inst getName] is not placed."
  }
}
