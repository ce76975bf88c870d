# Clock tree nets whose routed length is over twice their pins' half perimeter plus 100 um
read_db $::env(ODB)
set block [ord::get_db_block]
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return 0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set prev ""
  set total 0
  set upper 0
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} { set prev "" }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set pt [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$prev ne "" && [lindex $prev 2] eq $layer} {
        set total [expr {$total + abs([lindex $pt 0]-[lindex $prev 0]) + abs([lindex $pt 1]-[lindex $prev 1])}]
      }
      set prev [list {*}$pt $layer]
    }
  }
  return [expr {$total / 1000.0}]
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]] && ![string match clock_* [$net getName]]} continue
  set xs {}; set ys {}
  foreach it [$net getITerms] { lassign [$it getAvgXY] ok x y; if {$ok} { lappend xs $x; lappend ys $y } }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set hpwl [expr {([lindex $xs end]-[lindex $xs 0] + [lindex $ys end]-[lindex $ys 0]) / 1000.0}]
  set length [wire_length $net]
  if {$length > 2.0 * $hpwl + 100} {
    puts [format "%-50s sinks %3d hpwl %7.1f routed %7.1f" [$net getName] [expr {[llength $xs]-1}] $hpwl $length]
  }
}
