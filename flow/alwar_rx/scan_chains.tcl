# Top scan chains

# Each of the eight chains is a top segment followed by one partition chain: scan_in[k] feeds
# the segment, whose last flop feeds the partition's chain through a lockup latch, and the
# partition chain ends on scan_out[k]. Chains 0 and 1 enter u_chan0, 2 and 3 u_chan1, 4 and 5
# u_chan2, 6 and 7 u_chan3, so each quadrant of the top's flops feeds the partition beside it.
# Segments are stitched band by band from the placement.

set block [ord::get_db_block]

proc centre {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_axis {axis instances} {
  return [lsort -integer -command [list apply {{axis a b} {
    expr {[centre $a $axis] - [centre $b $axis]}
  }} $axis] $instances]
}

# Halves of a sorted list
proc halves {instances} {
  set half [expr {[llength $instances] / 2}]
  return [list [lrange $instances 0 [expr {$half - 1}]] [lrange $instances $half end]]
}

# Snake through 20 um bands from south to north
proc snake {instances} {
  set bands {}
  foreach inst $instances {
    dict lappend bands [expr {[centre $inst y] / [ord::microns_to_dbu 20]}] $inst
  }
  set path {}
  set forward 1
  foreach band [lsort -integer [dict keys $bands]] {
    set row [by_axis x [dict get $bands $band]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend path {*}$row
    set forward [expr {!$forward}]
  }
  return $path
}

# Core-side net of a port's pad
proc pad_net {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} {
      return [[$pad findITerm p2c] getNet]
    }
  }
  utl::error FLW 401 "Port $port has no input pad."
}

# Instance that drives a net, or NULL
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  utl::error FLW 402 "No scan flops: scan_replace has not run."
}

# Quadrants in chain order: south-west, south-east, north-west, north-east
set segments {}
foreach vertical [halves [by_axis y $flops]] {
  foreach quadrant [halves [by_axis x $vertical]] {
    foreach half [halves [by_axis x $quadrant]] {
      lappend segments [snake $half]
    }
  }
}

set enable [pad_net scan_en]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

for {set chain 0} {$chain < 8} {incr chain} {
  set segment [lindex $segments $chain]
  set partition [$block findInst u_chan[expr {$chain / 2}]]
  set partition_pin [$partition findITerm "scan_in\[[expr {$chain % 2}]\]"]
  set source [pad_net "scan_in\[$chain\]"]
  # The timing-driven placement may have put repeaters between the pad and the partition's pin,
  # which states a transition limit. The pin leaves that net below, so they go.
  set repeaters {}
  set net [$partition_pin getNet]
  while {$net ne $source && $net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]
        || [llength [$net getITerms]] != 2} {
      break
    }
    lappend repeaters $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $source} {
    utl::error FLW 403 "[$partition_pin getName] is not fed by scan_in\[$chain\]."
  }

  set previous $source
  foreach inst $segment {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
    }
    set previous [$output getNet]
  }

  # Lockup latch into the partition
  # The latch opens while the segment's clock is low, so the partition's flops, which are
  # clocked later through the partition's own tree, still see the old bit at their edge.
  set last [lindex $segment end]
  set latch [odb::dbInst_create $block $latch_master scan_lockup$chain]
  set tie [odb::dbInst_create $block $tie_master scan_lockup_tie$chain]
  set tie_net [odb::dbNet_create $block scan_lockup_reset$chain]
  set latch_net [odb::dbNet_create $block scan_lockup_out$chain]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $previous
  [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
  [$latch findITerm Q] connect $latch_net
  $partition_pin disconnect
  $partition_pin connect $latch_net
  foreach repeater $repeaters {
    set output [[$repeater findITerm X] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $output
  }
  if {[llength $repeaters]} {
    utl::info FLW 405 "Chain $chain: [llength $repeaters] repeaters before [$partition_pin getName] removed."
  }
  foreach cell [list $latch $tie] {
    $cell setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
    $cell setPlacementStatus PLACED
  }

  utl::info FLW 404 "Chain $chain: [llength $segment] top flops, then [$partition getName]."
}
