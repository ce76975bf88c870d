# Soft placement blockages over the channels between the map memory and the bank rows
# (PRE_GLOBAL_PLACE_TCL)
#
# The strips between the map memory and the two bank rows are 62.8 um tall, and the global placer
# filled them with logic to 54 to 58% of their area (60 to 71% after the tree), with the 10 um row
# halo at each memory taken out of that area. The router's global pass then spent its congestion
# rounds there: 5.12 m of wire after 34 extra rounds, and its detailed pass took 3 h 33 min, its late
# violations at the map memory's west end and at bank 0's north-west corner (rel-3-route-4). Soft
# blockages over the strips, 60 um past each end of the map, and over 80 x 40 um at the west end
# of each bank row's pin side keep global placement out; repair buffers may still go there. With
# them (place-7c, the same floorplan): 20 to 32% in the strips, setup met after the tree (+0.005 ns
# against -1.123 ns) and 4.38 m of global-route wire after 23 extra rounds (runs/alwar_rx/channels7.rst).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set map [[$block findInst u_accumulator.u_map_table.u_map.u_sram] getBBox]
set south [[$block findInst u_accumulator.u_bank0.u_sram.u_sram] getBBox]
set north [[$block findInst u_accumulator.u_bank2.u_sram.u_sram] getBBox]
set reach [expr {60 * $dbu}]
set corner [expr {40 * $dbu}]
set boxes [list \
  [list [expr {[$map xMin] - $reach}] [$south yMax] [expr {[$map xMax] + $reach}] [$map yMin]] \
  [list [expr {[$map xMin] - $reach}] [$map yMax] [expr {[$map xMax] + $reach}] [$north yMin]] \
  [list [expr {[$south xMin] - $corner}] [$south yMax] [expr {[$south xMin] + $corner}] \
    [expr {[$south yMax] + $corner}]] \
  [list [expr {[$north xMin] - $corner}] [expr {[$north yMin] - $corner}] \
    [expr {[$north xMin] + $corner}] [$north yMin]]]
foreach box $boxes {
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setSoft
  utl::info FLW 650 [format "Soft placement blockage %.1f %.1f %.1f %.1f um." \
    {*}[lmap value $box {expr {$value / double($dbu)}}]]
}
