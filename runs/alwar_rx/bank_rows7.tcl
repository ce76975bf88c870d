# Trial script of place-7a and place-7b (runs/alwar_rx/bank_fence6.rst), not part of the flow.
# It was sourced at the top of flow/alwar_rx/scan_chains.tcl (POST_GLOBAL_PLACE_TCL) in a scratch clone.
# place-7a ran it without the buffer removal block (FLW 641); place-7b ran it as it stands.
#
# Bank update logic at its memory's pin row (trial), sourced after global placement
#
# Each bank's cells (u_accumulator.u_bankN, found by name) go into a fence along its memory's pin
# row, ten rows deep, sized for the bank's cell area at about half density. Within the fence a
# cell goes to the mean of the memory pins it connects to and of its bank neighbours, found by a
# few sweeps that start from the cells on memory pins, so that each bit's logic sits in front of its
# pins and the adder's blocks follow the row. Detailed placement then legalises inside the fence.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set depth [expr {10 * $row_height}]

proc bank_cells {block prefix} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  return $cells
}

# The timing-driven global placement keeps the buffers it put in (place*, wire*), and those on a
# bank's nets stay where the bank's cells were. Buffers on the nets of the bank cells and memory
# pins, through chains of buffers, are taken out first; the flow's repair after this hook buffers
# the nets again from the new places.
set bank_nets [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_accumulator\.u_bank[0-3]\.} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set bank_nets [$net getName] $net }
    }
  }
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $bank_nets] {
    if {![dict exists $bank_nets $name]} continue
    set net [dict get $bank_nets $name]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      set master [[$buffer getMaster] getName]
      if {![string match sg13g2_buf_* $master] || [regexp {^u_accumulator\.u_bank} [$buffer getName]]
          || [$buffer isDoNotTouch] || [$buffer getPlacementStatus] eq "FIRM"} continue
      set in [[$buffer findITerm A] getNet]
      set out [[$buffer findITerm X] getNet]
      if {$in eq "NULL" || $out eq "NULL" || [llength [$out getBTerms]] || [llength [$in getBTerms]]} continue
      if {[$out getSigType] ne "SIGNAL" || [$in getSigType] ne "SIGNAL"} continue
      foreach load [$out getITerms] {
        if {[$load getInst] ne $buffer} {
          $load disconnect
          $load connect $in
        }
      }
      dict unset bank_nets [$out getName]
      dict unset bank_nets [$in getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      dict set bank_nets [$in getName] $in
      incr removed
      set changed 1
      break
    }
  }
}
utl::info FLW 641 "Bank rows: $removed buffers on the banks' nets taken out."

foreach bank {0 1 2 3} {
  set prefix u_accumulator.u_bank$bank
  set memory [$block findInst $prefix.u_sram.u_sram]
  set box [$memory getBBox]
  set x0 [$box xMin]; set x1 [$box xMax]
  # Rows stop 10 um short of a memory (tapcell.tcl); the fence starts at the first whole row.
  set halo [expr {10 * $dbu}]
  set row_ys {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] <= $x0 && [$rbox xMax] >= $x1} {
      lappend row_ys [$rbox yMin]
    }
  }
  set row_ys [lsort -integer -unique $row_ys]
  if {[$memory getOrient] eq "MX"} {
    foreach y $row_ys { if {$y >= [$box yMax] + $halo} { set y0 $y; break } }
    set y1 [expr {$y0 + $depth}]
  } else {
    foreach y $row_ys { if {$y + $row_height <= [$box yMin] - $halo} { set y1 [expr {$y + $row_height}] } }
    set y0 [expr {$y1 - $depth}]
  }
  set cells [bank_cells $block $prefix]

  # Memory pin positions by net
  set pin_x [dict create]
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pbox [$iterm getBBox]
    dict set pin_x [$net getName] [expr {([$pbox xMin] + [$pbox xMax]) / 2}]
  }
  set in_bank [dict create]
  foreach inst $cells { dict set in_bank [$inst getName] 1 }

  # Start: cells on memory pins at their pins, the others at their own x
  set pos [dict create]
  foreach inst $cells {
    set b [$inst getBBox]
    dict set pos [$inst getName] [expr {([$b xMin] + [$b xMax]) / 2}]
  }
  for {set sweep 0} {$sweep < 8} {incr sweep} {
    set next [dict create]
    foreach inst $cells {
      set sum 0.0; set weight 0.0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set name [$net getName]
        if {[dict exists $pin_x $name]} {
          set sum [expr {$sum + 4.0 * [dict get $pin_x $name]}]
          set weight [expr {$weight + 4.0}]
        }
        if {[llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set o [[$other getInst] getName]
          if {$o ne [$inst getName] && [dict exists $pos $o]} {
            set sum [expr {$sum + [dict get $pos $o]}]
            set weight [expr {$weight + 1.0}]
          }
        }
      }
      if {$weight > 0} {
        dict set next [$inst getName] [expr {$sum / $weight}]
      } else {
        dict set next [$inst getName] [dict get $pos [$inst getName]]
      }
    }
    set pos $next
  }

  set region [odb::dbRegion_create $block bank_rows_$bank]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region bank_rows_$bank]
  set area 0.0
  set rows [expr {int($depth / $row_height)}]
  set index 0
  foreach inst $cells {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set x [expr {int([dict get $pos [$inst getName]]) - [$master getWidth] / 2}]
    set x [expr {max($x0, min($x, $x1 - [$master getWidth]))}]
    # Spread over the fence's rows; detailed placement legalises
    set y [expr {$y0 + (($index * 7) % $rows) * $row_height}]
    incr index
    $inst setLocation $x $y
  }
  utl::info FLW 640 [format "Bank %d: %d cells, %.0f um2 in a fence of %.1f x %.1f um (%.0f%%)." \
    $bank [llength $cells] $area [expr {($x1 - $x0) / double($dbu)}] [expr {$depth / double($dbu)}] \
    [expr {100.0 * $area / (($x1 - $x0) * double($depth) / $dbu / $dbu)}]]
}
