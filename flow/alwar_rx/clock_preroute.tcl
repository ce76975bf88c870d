# Clock pre-route, sourced at the end of the route stage's first hook (pre_route.tcl)
#
# Routed together with the signal nets, the tree's stages that span a memory row went round the
# memory's end (23 nets, up to 1.8 mm of wire for 0.2 mm of pins), since the signal nets take the
# few crossings during the router's early rounds and nothing routes the clock back. Routed alone,
# the same nets go straight (runs/alwar_rx/clock_detour1.rst). So the clock network is routed
# first, global and detailed, while every other signal net is held back as special. The global
# router then leaves these detailed-routed nets as they are (it routes no net that already has
# detailed wires and counts their wires as used capacity), and the final detailed route keeps
# them within their own guides.
#
# The global-route parasitics cover only nets with a global route, so the clock nets would be
# timed without wire. Their wires are extracted here once, and every later
# 'estimate_parasitics -global_routing' of the stage reads them back.

set block [ord::get_db_block]

# The clock network as the timer traces it, less the nets the flow already holds (pad nets).
set ::alwar_clock_nets {}
foreach net [sta::find_all_clk_nets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  lappend ::alwar_clock_nets $net
}
if {[llength $::alwar_clock_nets] == 0} {
  utl::error FLW 611 "No clock net found for the clock pre-route."
}

set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {$net in $::alwar_clock_nets} {
    continue
  }
  $net setSpecial
  lappend held $net
}
utl::info FLW 612 "Clock pre-route: [llength $::alwar_clock_nets] clock nets, [llength $held] signal nets held back."

pin_access
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_1_clock_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
foreach net $held {
  $net clearSpecial
}
set unrouted 0
foreach net $::alwar_clock_nets {
  if {[$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    incr unrouted
  }
}
utl::info FLW 613 "Clock pre-route: $violations violations, $unrouted clock nets without wire."
if {$unrouted > 0} {
  utl::error FLW 614 "Clock pre-route left $unrouted clock nets without wire."
}

# Parasitics of the clock wires for the stage's timing repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# write_spef -nets stops with a segmentation fault on a list of this length, so the whole block is
# written and the clock nets' sections are kept.
set ::alwar_clock_spef $::env(RESULTS_DIR)/5_1_clock_route.spef
write_spef $::alwar_clock_spef.all
set clock_names {}
# Names are compared without their escapes, which the database and the SPEF write differently.
foreach net $::alwar_clock_nets {
  dict set clock_names [string map {\\ {}} [$net getName]] 1
}
set ids {}
set kept 0
set skipped 0
set copy 1
set input [open $::alwar_clock_spef.all]
set output [open $::alwar_clock_spef w]
while {[gets $input line] >= 0} {
  if {[regexp {^\*D_NET\s+(\S+)} $line -> id]} {
    set name [expr {[dict exists $ids $id] ? [dict get $ids $id] : $id}]
    set copy [dict exists $clock_names $name]
    if {$copy} { incr kept } else { incr skipped }
  } elseif {[regexp {^(\*[0-9]+)\s+(\S+)$} $line -> id name]} {
    dict set ids $id [string map {\\ {}} $name]
  }
  if {$copy} {
    puts $output $line
  }
  if {[string match {\*END*} $line]} {
    set copy 1
  }
}
close $input
close $output
file delete $::alwar_clock_spef.all
utl::info FLW 615 "Clock wires extracted: $kept clock nets kept, $skipped other nets left out."
if {$kept == 0} {
  utl::error FLW 616 "Clock extraction holds none of the clock nets."
} elseif {$kept != [llength $::alwar_clock_nets]} {
  utl::warn FLW 617 "Clock extraction holds $kept of [llength $::alwar_clock_nets] clock nets; the others are timed without wire at global route."
}

# Signal nets keep no wire through the stage. In the rel-3 route stage 39,880 signal nets came out
# of it with short wires (Metal1 to Metal3 pieces and vias), though none had a wire after this hook
# or after the signal nets' global route (a trial on the same tree database); the detailed router
# then found no access point on 33 pins (DRT-1231) and stopped. They appear during the stage's
# repair and antenna steps; which step makes them was not traced. Before each
# global-route parasitics estimate, the last of which follows the antenna check, wires on nets other
# than the clock nets are removed; their guides stay, and the detailed router starts from the clock
# wires and the guides.
proc ::alwar_clear_signal_wires {} {
  set clock {}
  foreach net $::alwar_clock_nets {
    dict set clock $net 1
  }
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $clock $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  utl::info FLW 618 "Wires removed from $removed signal nets; clock wires kept."
}

if {[info commands ::alwar_estimate_parasitics] eq ""} {
  rename ::estimate_parasitics ::alwar_estimate_parasitics
  proc ::estimate_parasitics {args} {
    if {"-global_routing" in $args} {
      ::alwar_clear_signal_wires
    }
    ::alwar_estimate_parasitics {*}$args
    if {"-global_routing" in $args} {
      read_spef $::alwar_clock_spef
    }
  }
}


# The clock wires serve the global-route stage: the signal nets' global route counts them as used
# capacity, and the stage's repair times the clock from their extraction. The detailed router cannot
# start from them: with the clock wires kept, it found no access point on 7 clock buffer outputs
# (sg13g2_buf_16 X pins, DRT-1231) in the rel-3 route stage; with them removed and the clock-only
# global route's guides kept, the same database passed that point (a trial at 3 threads). So the
# clock wires are removed as the stage ends, just before it writes its guides, and the detailed
# router routes the clock nets along their own guides together with the signal nets.
if {[info commands ::alwar_write_guides] eq ""} {
  rename ::write_guides ::alwar_write_guides
  proc ::write_guides {args} {
    set removed 0
    set guided 0
    foreach net $::alwar_clock_nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
      if {[llength [$net getGuides]] > 0} {
        incr guided
      }
    }
    utl::info FLW 619 "Clock wires removed from $removed nets; $guided of [llength $::alwar_clock_nets] clock nets keep their guides."
    ::alwar_write_guides {*}$args
  }
}
